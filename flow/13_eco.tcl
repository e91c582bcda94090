# Timing ECO on the routed design

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage route [list $slow_corner $fast_corner]
set_thread_count $route_threads
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# read the routed wires' parasitics
# The kit's extraction rules have one corner, so both corners take them.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/route.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# note every cell, its master and its place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair setup, then hold, and legalize
global_route -start_incremental
# Buffer removal crashed the repair on a routed design (signal 11 in
# UnbufferMove), and new buffers would need new routes, so this repair only
# sizes, swaps, clones and splits.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose

# unroute every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# route them again
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# protect the gates that the routed wires left open to antennas
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
global_connect
check_antennas -report_file $reports/eco_antennas.rpt

save_stage eco
