# Timing ECO on the routed design

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
eco_open eco_shift $build/route.spef

# note every cell, its master and its place, and every net's pins
set block [ord::get_db_block]
set before [cell_places]
set net_pins_before [net_pins]

# give each controller's own flops a clock buffer
# They sit on the pin's net ahead of the gate, and sign-off wants a tree
# between a clock port and its registers. The clock gate stays on the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
global_route -start_incremental
dict for {prefix port} $controller_pins {
  set loads {}
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[string match "$prefix.*" [$inst getName]] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend loads [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  if {![llength $loads]} {
    error "no flop of $prefix on $port"
  }
  lassign [[$block findInst [lindex [split [lindex $loads 0] /] 0]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -load_pins $loads \
    -buffer_name $prefix.u_flop_clock -net_name ${port}_flops \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco: [llength $loads] flops of $prefix on a clock buffer"
}

# balance each trunk's groups on the extraction
dict for {clock fanouts} $clock_trunks {
  lassign [balance_trunk_routed $clock [trunk_groups $clock]] taken put
  puts "eco: $clock trunk balanced with $taken buffers taken out and $put put in"
}

# bring registers far from their clock driver to a buffer beside them
# A register further than the first distance in um from its driver, on a
# net that also drives buffers, goes on the nearest of those buffers' nets
# if one lies within the second.
set clock_far_sink 200
set clock_near_buffer 60
# A far register with no such buffer near it gets this buffer beside it.
set clock_far_buffer sg13g2_buf_4
puts "eco: [move_far_clock_sinks $clock_far_sink $clock_near_buffer] registers moved to a nearer clock buffer or given one of their own"

# split leaf clock nets over 150 fF or the fanout limit
# A split's loads can lie on both sides of a macro, and its route then runs
# round it: in run A a buf_8 split drove 0.234 pF, 0.219 pF of it wire for
# three loads 584 um apart, and sign-off read 263 ps at its registers' clock
# pins at the typical corner, against 150 ps. The splits take the tree's
# largest buffer.
puts "eco: [split_clock_leaves 150 8 $clock_split_buffer eco] leaf clock nets split"

# repair slew, load, setup and hold, and legalize
eco_repair eco $before

# unroute every net of a new, resized or moved cell, here or in the
# shift-mode hold repair, and every net whose pins changed, and route them
# again
set shift_changed {}
set in [open $build/eco_shift_cells.txt]
foreach name [split [read $in] \n] {
  if {$name ne ""} { dict set shift_changed $name 1 }
}
close $in
eco_reroute $before $net_pins_before $shift_changed eco

save_stage eco
