# Shift-mode hold repair on the routed design, ahead of the timing ECO

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/eco.tcl

# Hold buffers for shift go in here, on the routed wires' parasitics, and
# the ECO that follows reroutes their nets with its own.
lassign [shift_hold_repair route $build/route.spef] before
global_route -end_incremental

# name the new, resized and moved cells for the ECO's reroute
set block [ord::get_db_block]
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
