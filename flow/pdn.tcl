# ==============================================================================
#  pdn.tcl    scan flop swap and power grid
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_checkpoint $::build/2_floorplan.odb {slow}

# ------------------------------------------------------------------------------
#  Scan swap
# ------------------------------------------------------------------------------

# The swap runs ahead of the grid, because the kit's scan replacement fails
# once the grid is built.
if {[scan_swap] == 0} {
    error "no flop was swapped to a scan flop"
}

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 50.0 -spacing 5.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 3.00 -pitch 50.0 -spacing 5.0 -offset 12.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins. Metal5 straps cross every one of
# them and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -spacing 3.0 -offset 6.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
#  Checks and checkpoint
# ------------------------------------------------------------------------------

check_supply_pins

foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_summary 3_pdn
write_db $::build/3_pdn.odb
