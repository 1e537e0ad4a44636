# ==============================================================================
#  extraction.tcl    OpenRCX parasitics at each RC corner
# ==============================================================================

# Sign-off extracts with the kit's nominal rules and scales every capacitance
# by this factor, so R is the same at every corner.
set ::rc_spread {slow 1.12 typ 1.00 fast 0.88}

proc lef_cut_resistances {} {
    set cuts [dict create]
    set layer ""
    set handle [open $::tech_lef]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
            set layer [lindex $words 1]
            set type ""
        } elseif {$layer ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [lindex $words 0] eq "TYPE"} {
            set type [lindex $words 1]
        } elseif {$layer ne "" && $type eq "CUT" && [lindex $words 0] eq "RESISTANCE"} {
            dict set cuts $layer [lindex $words 1]
        }
    }
    close $handle
    return $cuts
}

# The rules hold no via resistance, and set_layer_rc in a flow stage writes
# its own value into the database, so each cut takes the technology LEF's
# value first, as in sign-off.
proc extract_nominal {spef} {
    set cuts 0
    dict for {layer ohms} [lef_cut_resistances] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL"} {
            $cut setResistance $ohms
            incr cuts
        }
    }
    if {$cuts < 4} {
        error "only $cuts cut resistances found in $::tech_lef"
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
}

# A corner's copy of the nominal SPEF differs only in the capacitance unit.
proc read_corner_spef {nominal corner spef} {
    set scale [dict get $::rc_spread $corner]
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $nominal > $spef
    if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $spef}]} {
        error "$spef has no capacitance unit line of $scale PF"
    }
    read_spef -corner $corner $spef
}
