# ==============================================================================
#  final.tcl    fill, final database and extracted timing
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extraction.tcl
set ::clock_tree_built 1
set ::routed_estimate 1
load_checkpoint $::build/7_1_eco.odb {slow fast}

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the decap cells break rule M1.b.
filler_placement $::fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Final database
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db      $::build/8_final.odb
write_def     $::build/8_final.def
write_verilog -remove_cells $::fill_cells $::build/8_final.v

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

# Each corner is timed on its own RC, as in sign-off.
extract_nominal $::build/8_final.nom.spef
foreach corner {slow fast} {
    read_corner_spef $::build/8_final.nom.spef $corner $::build/8_final.$corner.spef
}

report_paths 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_final.drv.txt]
report_stage 8_final
