# ==============================================================================
#  extract.tcl    OpenRCX parasitics of a routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_extract

set database [setting DATABASE $::flow_build/8_final.odb]
set rules    [setting RCX_RULES $::kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
set name     [file rootname [file tail $database]]

if {![file exists $rules]} {
    stop rules "no extraction rules at $rules"
}
load_database $database

set routed [llength [routed_nets]]
if {$routed == 0} {
    stop routing "$database holds no detailed routing"
}

# ------------------------------------------------------------------------------
#  Via resistance
# ------------------------------------------------------------------------------

# The rules hold no via resistance, and set_layer_rc in a flow stage writes
# its own value into the database. Each cut takes the technology LEF's value,
# as in sign-off.
set cuts {}
dict for {layer ohms} [lef_cut_resistances] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL"} {
        $cut setResistance $ohms
        lappend cuts "$layer $ohms"
    }
}
if {$cuts eq {}} {
    stop vias "no cut resistance in $::tech_lef"
}

# ------------------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set nominal $::rc_build/$name.nom.spef
write_spef $nominal

# Corner copies differ only in the capacitance unit.
set handle [open $nominal]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    stop spef "$nominal has no '*C_UNIT 1 PF' header"
}
if {[catch {exec grep -m1 {^\*D_NET} $nominal}]} {
    stop spef "$nominal holds no net"
}
foreach {corner scale} $::rc_spread {
    if {$corner eq "typ"} {
        continue
    }
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $nominal > $::rc_build/$name.$corner.spef
}

result extraction 1 \
    "$routed routed nets of $database into $nominal, with cuts of [join $cuts {, }] ohm"
verdict
