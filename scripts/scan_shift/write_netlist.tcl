# ==============================================================================
#  write_netlist.tcl    gate-level netlist of a stitched database
# ==============================================================================

set database $::env(SCAN_DB)
set netlist  $::env(SCAN_NETLIST)

if {![file readable $database]} {
    puts "FAIL  netlist  $database not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Verilator refuses a net that bears an instance's name. Such nets are renamed
# in this session only, and the database is not written back.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set suffix 0
        while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
            incr suffix
        }
        $net rename ${name}_net$suffix
        incr renamed
    }
}
if {$renamed > 0} {
    puts "NOTE  netlist  $renamed nets renamed that shared an instance's name"
}

write_verilog $netlist
puts "netlist  $netlist from $database"
