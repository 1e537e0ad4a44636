# ==============================================================================
#  shift.sdc    scan shift mode of vpd
# ==============================================================================

# Both clocks run at the 25 MHz tester rate while shifting.
set core_period 40.0
set ring_period 40.0

# Shift holds the scan multiplexers open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vpd.sdc]
