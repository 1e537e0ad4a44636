# ==============================================================================
#  extract_db.tcl    nominal SPEF of a database, in a session of its own
# ==============================================================================

# The ECO stage's second round runs this on a copy of its database, because
# extraction drops the router's patches from the database in the session that
# extracts (final.tcl).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extraction.tcl
read_db $::env(EXTRACT_DB)
extract_nominal $::env(EXTRACT_SPEF)
