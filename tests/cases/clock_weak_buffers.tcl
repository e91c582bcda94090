# Clock tree with weak buffers

source flow/lib/setup.tcl
source flow/config.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_buf_1]

# swap every buffer on clk_cmp's tree nets for the kit's weakest, whose
# slew at the SRAM clock pins is over Liberty's limit
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match *clk_cmp* [$net getName]]} continue
  $inst swapMaster $weak
  incr count
}
puts "clock_weak_buffers: $count buffers of clk_cmp's tree are sg13g2_buf_1"
write_db $::env(OUT)
