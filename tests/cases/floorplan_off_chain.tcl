# ==============================================================================
#  floorplan_off_chain.tcl    placed database with one flop off its chain
# ==============================================================================

# The first functional scan flop, by name, whose output feeds the next flop's
# scan input directly is bypassed: the next flop takes its scan input instead.
read_db $::env(PLACED)
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set source [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$source eq "NULL" || $output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $source
            [$inst findITerm SCD] disconnect
            puts "off chain: [$inst getName], [[$iterm getInst] getName] now takes its scan input"
            write_db $::env(OUT)
            exit 0
        }
    }
}
error "no flop feeds the next flop's scan input directly"
