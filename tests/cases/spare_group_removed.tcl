# ==============================================================================
#  spare_group_removed.tcl    final database less one spare gate group
# ==============================================================================

# The lowest-numbered gate group loses every cell and its tie nets. They are
# dont_touch, which the database enforces, so the flag is cleared first.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d{3})_} [$inst getName] -> group]} {
        lappend groups $group
    }
}
if {$groups eq {}} {
    error "no spare gate group in $::env(DATABASE)"
}
set group [lindex [lsort $groups] 0]

set insts {}
set nets {}
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} {
        continue
    }
    lappend insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${group}_tielo*_net [$net getName]] && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "group removed: $group, [llength $insts] cells and [llength $nets] tie nets"
write_db $::env(OUT)
