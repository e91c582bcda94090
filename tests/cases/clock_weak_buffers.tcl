# Clock tree with weak buffers

source flow/lib/setup.tcl
source flow/config.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_buf_1]

# swap every buffer on clk_cmp's tree nets for the kit's weakest
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match *clk_cmp* [$net getName]]} continue
  $inst swapMaster $weak
  incr count
}
puts "clock_weak_buffers: $count buffers of clk_cmp's tree are sg13g2_buf_1"

# hang the three banks' clock pins on the first bank's leaf
# With weak buffers alone, a tree whose leaves keep each SRAM apart stays
# under Liberty's slew limit at the SRAM clock pins. One weak leaf across
# the bank column does not.
set leaf {}
foreach name {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro} {
  set pin [[$block findInst $name] findITerm A_CLK]
  if {![llength $leaf]} {
    set leaf [$pin getNet]
    continue
  }
  $pin disconnect
  $pin connect $leaf
}
puts "clock_weak_buffers: the three banks' clock pins on [$leaf getName]"
write_db $::env(OUT)
