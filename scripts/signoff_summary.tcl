# ==============================================================================
#  signoff_summary.tcl    verdict of a full sign-off pass
# ==============================================================================

# Arguments: the sign-off out folder, the folder of step logs, and the own
# steps. Each step log ends with the line "exit N" that make appends.
if {$argc < 2} {
    puts "usage: tclsh signoff_summary.tcl OUT_FOLDER STEP_FOLDER STEP ..."
    exit 2
}
set out_folder  [lindex $argv 0]
set step_folder [lindex $argv 1]
set own_steps   [lrange $argv 2 end]

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Exit status and text of a step log, or an empty status when there is none.
proc step_log {name} {
    set path $::step_folder/$name.log
    if {![file exists $path]} {
        return [list "" "" $path]
    }
    set lines {}
    foreach line [split [read_file $path] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend lines $line
        }
    }
    set status ""
    if {[llength $lines] > 0} {
        regexp {^exit (\d+)$} [lindex $lines end] -> status
    }
    return [list $status [join $lines "\n"] $path]
}

set rows {}

# ------------------------------------------------------------------------------
#  Sign-off command
# ------------------------------------------------------------------------------

# The report is read first. A run that stops before writing it leaves only
# its printed last line.
lassign [step_log signoff] status text path
set report $out_folder/report.json
set verdict ""
if {[file exists $report]} {
    regexp {\n "verdict": "(\w+)"} [read_file $report] -> verdict
    set source $report
} elseif {[regexp {(?:^|\n)SIGNOFF (\w+)[^\n]*(?:\nexit \d+)?$} $text -> verdict]} {
    set source $path
}
if {$verdict eq ""} {
    lappend rows [list signoff $status FAIL "no verdict in $report or $path"]
} elseif {$verdict ne "PASS"} {
    lappend rows [list signoff $status $verdict "SIGNOFF $verdict in $source"]
} elseif {$status eq "" || $status != 0} {
    lappend rows [list signoff $status FAIL "SIGNOFF PASS in $source, but no exit 0 in $path"]
} else {
    lappend rows [list signoff $status PASS "SIGNOFF PASS in $source"]
}

# ------------------------------------------------------------------------------
#  Own scripts
# ------------------------------------------------------------------------------

# A script with open items exits 0 but has not passed.
foreach name $own_steps {
    lassign [step_log $name] status text path
    set open_count [llength [regexp -all -inline -line {^OPEN\s} $text]]
    set fail_count [llength [regexp -all -inline -line {^FAIL\s} $text]]
    if {$status eq ""} {
        lappend rows [list $name "" FAIL "no exit status in $path"]
    } elseif {$status != 0} {
        lappend rows [list $name $status FAIL "see $path"]
    } elseif {$fail_count > 0} {
        lappend rows [list $name $status FAIL "$fail_count FAIL lines in $path"]
    } elseif {$open_count > 0} {
        lappend rows [list $name $status OPEN "open on the pending list: $open_count"]
    } elseif {![regexp -line {^PASS\s} $text]} {
        lappend rows [list $name $status FAIL "no PASS line in $path"]
    } else {
        lappend rows [list $name $status PASS ""]
    }
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

puts ""
puts [format "%-22s %-5s %-8s %s" step exit result detail]
set short 0
foreach row $rows {
    lassign $row name status result detail
    puts [format "%-22s %-5s %-8s %s" $name [expr {$status eq "" ? "-" : $status}] $result $detail]
    if {$result ne "PASS"} {
        incr short
    }
}
if {$short > 0} {
    puts "make signoff: not signed off, $short of [llength $rows] steps short of PASS"
    exit 1
}
puts "make signoff: signed off, all [llength $rows] steps pass"
