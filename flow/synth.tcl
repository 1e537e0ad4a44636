# ==============================================================================
#  synth.tcl    flat synthesis of vpd to the slow corner
# ==============================================================================

yosys -import

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
source $build/tech/tech.tcl

set dont_use_args {}
foreach cell $::dont_use {
    lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------------------
#  Read
# ------------------------------------------------------------------------------

# Both Liberty files only declare cells, so the SRAM and the instantiated clock
# gate stay black boxes.
read_liberty -lib $::cell_lib(slow)
read_liberty -lib $::sram_lib(slow)

set sources [lsort [glob $::env(RTL_DIR)/*.sv]]
read_slang -D SYNTHESIS --top $::env(TOP) -G CYCLES_PER_RAY=$::env(CYCLES_PER_RAY) {*}$sources
hierarchy -check -top $::env(TOP)

# ------------------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------------------

# Kogge-Stone carry trees in place of the default Brent-Kung. On the first full
# placement they took the worst core_clk slack from -4.05 to -2.26 ns for 4% more cells.
# No flip-flop is folded into a ROM read port. The fold moved the ring payload
# register behind the coefficient decode of calib_store, which left registers
# that the RTL comparison cannot pair.
synth -top $::env(TOP) -flatten -booth -nordff -extra-map +/choices/kogge-stone.v
opt -purge

# Registers take the names of the bits they drive, so that equivalence and
# scan stitching can match them to the RTL.
splitnets
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $::cell_lib(slow) {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle

set period_ps [expr {int($::env(CORE_PERIOD) * 1000)}]
abc -liberty $::cell_lib(slow) {*}$dont_use_args -constr $constraints \
    -script $::env(FLOW_DIR)/abc.script -D $period_ps

splitnets
opt_clean -purge

hilomap -hicell {*}$::tie_high -locell {*}$::tie_low
opt_clean -purge

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------

tee -o $reports/synth_stat.txt stat -liberty $::cell_lib(slow) -liberty $::sram_lib(slow)
tee -o $reports/synth_stat_unbuffered.txt stat -liberty $::cell_lib(slow) -liberty $::sram_lib(slow) \
    t:* t:sg13g2_buf_* %d

tee -o $reports/synth_check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
write_rtlil $build/1_synth.il
