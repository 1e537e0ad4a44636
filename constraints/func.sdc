# ==============================================================================
#  func.sdc    functional mode of vpd
# ==============================================================================

set core_period 8.333
set ring_period 40.0

# Scan and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vpd.sdc]
