# Timing ECO on the routed design

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/eco.tcl
open_stage eco_shift [list $slow_corner $fast_corner]
set_thread_count $route_threads
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# read the routed wires' parasitics
# The kit's extraction rules have one corner, so both corners take them.
# The placement estimate goes in first, so that every net that the repair
# below changes is estimated from its pins' places. Without it the timer
# read a changed net with no wire at all (EST-0027): on P12 the repair
# claimed -0.165 ns where sign-off then read -0.790 ns. On P12's database
# the same repair read -0.382 ns with the estimate in place.
estimate_parasitics -placement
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

# buffer the slow routed nets at their drivers
# Once the repair below changes a net, the timer reads it from the placement
# alone, so a net that runs round a bank looks short again after its load is
# sized. In P13 an xnor2_1 drove 0.18 pF round an SRAM bank at a 2.2 ns
# transition, 1.7 ns of the worst path, and the repair left it. Every net
# over half the slew limit on the extraction is therefore buffered beside
# its driver first.
set drive_slew 1.25
set_max_transition $drive_slew [current_design]
puts "eco: [buffer_over_limit_drivers $eco_drive_buffer eco_slow] nets over $drive_slew ns buffered at their drivers"
set_max_transition 100 [current_design]

# repair slew and load, then setup and hold, and legalize
# The routes that the ECO itself changes move loads again, and P12's
# sign-off found 24 pins over the load limit after a repair without margin,
# the worst setup path starting at a flop that drove 0.32 pF at a 1.0 ns
# transition. The repair keeps the global route's margins.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_check_types -max_slew -max_capacitance -max_fanout
# What repair_design leaves over a limit gets a buffer beside its driver.
# In P12 it left _142373_ (o21ai_1, no larger size in the kit) driving one
# load through 0.31 pF of routed wire at a 4.2 ns transition.
puts "eco: [buffer_over_limit_drivers $eco_drive_buffer eco_drive] nets buffered at their drivers"
report_check_types -max_slew -max_capacitance -max_fanout
# Buffer removal crashed the setup repair on a routed design (signal 11 in
# UnbufferMove), and its rebuffering strings chains of buffers, so it only
# sizes, swaps, clones and splits.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# unroute every net of a new, resized or moved cell, here or in the
# shift-mode hold repair
set shift_changed {}
set in [open $build/eco_shift_cells.txt]
foreach name [split [read $in] \n] {
  if {$name ne ""} { dict set shift_changed $name 1 }
}
close $in
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $shift_changed $name] && [dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
