# Shift-mode hold repair on the routed design, ahead of the timing ECO

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage route [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]

# The ECO repairs in func mode, and P10 then missed hold in shift mode
# alone (-0.160 ns at scan_out, -0.109 ns at u_pre's SRAM inputs). Hold
# buffers for shift go in here, on the routed wires' parasitics, and the
# ECO that follows reroutes their nets with its own.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/route.spef
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco_shift: before repair"
report_worst_slack -min -digits 3

# repair inside an incremental route
# A change made outside a window takes the wires and guides of some of its
# nets, and no later window routes them again: P11 left 184 nets open that
# way. The window's end routes them afresh and stores their guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "eco_shift: after repair"
report_worst_slack -min -digits 3

# name the new, resized and moved cells for the ECO's reroute
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $name
}
set out [open $build/eco_shift_cells.txt w]
puts $out [join $changed \n]
close $out
puts "eco_shift: [llength $changed] cells new, resized or moved"

save_stage eco_shift
