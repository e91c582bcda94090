# Layout with one SRAM moved onto another and off the grid, and one cell
# cut from its supply

source flow/lib/setup.tcl
read_db $build/global.odb
set block [ord::get_db_block]

# move the report buffer onto the upper burst buffer, one unit off the grid
set moved [$block findInst u_rpt.u_macro]
set target [[$block findInst u_buf1.u_macro] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1}] [$target yMin]
$moved setPlacementStatus FIRM

# cut the first flop from VDD
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

file mkdir $build/cases
write_db $build/cases/bad_layout.odb
