# ==============================================================================
#  spare_output_loaded.tcl    final database with a spare driving logic
# ==============================================================================

# The inverter of the lowest-numbered gate group drives a new net, which takes
# over the A input of the first functional sg13g2_inv_1 by name. The spare
# keeps its dont_touch flag, cleared only while it is connected.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set spares {}
set loads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g\d{3}_inv$} $name]} {
        lappend spares $name
    } elseif {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* $name]
        && [[$inst findITerm A] getNet] ne "NULL"} {
        lappend loads $name
    }
}
if {$spares eq {} || $loads eq {}} {
    error "no spare inverter or no functional sg13g2_inv_1 in $::env(DATABASE)"
}
set spare [$block findInst [lindex [lsort $spares] 0]]
set load [$block findInst [lindex [lsort $loads] 0]]

set net [odb::dbNet_create $block [$spare getName]_loaded]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
[$load findITerm A] disconnect
[$load findITerm A] connect $net
puts "output loaded: [$spare getName]/Y drives [$load getName]/A"
write_db $::env(OUT)
