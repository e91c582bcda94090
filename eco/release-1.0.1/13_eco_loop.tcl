# Setup ECO on the square root's remainder loop, on the last routed round
#
# Run T's sign-off read one failing endpoint: u_cmp.u_scalar.root_rest[0]
# at -0.189 ns, slow corner, func and capture modes, from radicand[31]
# through the remainder loop's carry chain. The chain ends in _122429_
# (nor2_2), whose output drives six loads, 65 fF in all, three of them
# buf_8 inputs about 90 um away; its 0.45 ns and the 0.29 ns of the buf_2
# behind it lay on the path. The rest of the path is nand3_1 gates, which
# the kit has in one size only, and the flow's repair in the third round
# left it (flow/13_eco2.tcl).
#
# This stage makes the changes that a probe with sign-off's parasitics of
# run T read as worth making (record "Run T's loop ECO"):
# - a copy of _122429_, a nor2_1 on the same inputs, drives the critical
#   load place32939 alone;
# - six gates on the new worst path take the next size up, chosen one at a
#   time by the slack that they gave.
# The probe read the worst setup slack at +0.100 ns after them (func and
# capture, slow corner), with the new net read without wire, and hold and
# shift mode unchanged.
#
# The changes name cells of the database that release 1.0.1's flow builds
# (run T). Each named cell is checked for its master and, for the copy,
# its connections, and the stage stops if one differs: on another database
# the patch does not apply and must not be made.

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/eco.tcl

open_stage eco_hold3
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $route_threads

proc inst_of {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_loop: no cell $name in this database; the patch is run T's"
  }
  set found [[$inst getMaster] getName]
  if {$found ne $master} {
    error "eco_loop: $name is $found, not $master; the patch is run T's"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_loop: [$inst getName]/$pin is not connected"
  }
  return $net
}

# the copy's driver and its critical load
set driver [inst_of _122429_ sg13g2_nor2_2]
set load [inst_of place32939 sg13g2_buf_2]
set out_net [pin_net $driver Y]
if {[[pin_net $load A] getName] ne [$out_net getName]} {
  error "eco_loop: place32939/A is not on _122429_/Y's net"
}
set loads [lsort [lmap pin [$out_net getITerms] {
  string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
}]]
set expected [lsort {_122429_/Y place32939/A place32936/A place32937/A place32938/A _165705_/A1 _165651_/A}]
if {$loads ne $expected} {
  error "eco_loop: _122429_/Y's net holds $loads, not $expected"
}

# the resized gates, with their masters before and after
set resized {
  _122325_ sg13g2_nand2_1 sg13g2_nand2_2
  place33314 sg13g2_buf_1 sg13g2_buf_2
  place32954 sg13g2_buf_1 sg13g2_buf_2
  rebuffer42553 sg13g2_buf_2 sg13g2_buf_4
  _140061_ sg13g2_nand2b_1 sg13g2_nand2b_2
  _122313_ sg13g2_a21oi_1 sg13g2_a21oi_2
}
foreach {name from to} $resized {
  inst_of $name $from
}

# note every cell and every net's pins, and open the route window
set before [cell_places]
set net_pins_before [net_pins]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the copy, placed on its load; legalization finds it a free site
set copy [odb::dbInst_create $block [$db findMaster sg13g2_nor2_1] eco_loop_copy]
set copy_net [odb::dbNet_create $block eco_loop_copy_y]
[$copy findITerm A] connect [pin_net $driver A]
[$copy findITerm B] connect [pin_net $driver B]
[$load findITerm A] disconnect
[$load findITerm A] connect $copy_net
[$copy findITerm Y] connect $copy_net
lassign [$load getLocation] x y
$copy setLocation $x $y
$copy setPlacementStatus PLACED
puts "eco_loop: eco_loop_copy (sg13g2_nor2_1) drives place32939/A on eco_loop_copy_y"

foreach {name from to} $resized {
  [$block findInst $name] swapMaster [$db findMaster $to]
  puts "eco_loop: $name $from -> $to"
}

legalize_changed $before
global_connect
eco_reroute $before $net_pins_before {} eco_loop

save_stage eco_loop
