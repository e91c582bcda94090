# Scan netlist from the placed database

set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

read_db $odb
puts "write_netlist: read $odb, [llength [get_cells *]] instances"

# apply a netlist change of a bad input
if {[info exists ::env(SCAN_ECO)] && $::env(SCAN_ECO) ne ""} {
  source $::env(SCAN_ECO)
}

write_verilog $netlist
puts "write_netlist: wrote $netlist"
