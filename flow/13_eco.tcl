# Timing ECO on the routed design

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage route [list $slow_corner $fast_corner]
set_thread_count $route_threads
set ::clock_tree_built 1

# read the routed wires' parasitics
# The kit's extraction rules have one corner, so both corners take them.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/route.spef
}

# note every cell, its master and its place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every change to the netlist or the placement must fall inside this one
# incremental window. Nets changed before it lose their wires and guides,
# and the router never learns of them: P11 repaired shift hold in a session
# of its own and left 184 nets open.
global_route -start_incremental

# drop one mode's constraints ahead of the next
# The timer keeps one set of constraints. Deleting the clocks takes their
# port delays, uncertainties and clock exceptions with them, and the port
# exceptions go by hand. What remains (case analysis, derates, drives and
# loads) is set again by every mode, and anything else stops the run.
proc clear_mode {} {
  global reports
  delete_clock [all_clocks]
  unset_path_exceptions -from [all_inputs]
  write_sdc $reports/eco_cleared.sdc
  set in [open $reports/eco_cleared.sdc]
  set left [regexp -all -inline -line {^(?!#|current_design|set_case_analysis|set_timing_derate|set_driving_cell|set_load)\S.*$} [read $in]]
  close $in
  if {[llength $left]} {
    error "eco: [llength $left] constraints left after clearing the mode:\n[join [lrange $left 0 9] \n]"
  }
}

proc report_mode {mode stage} {
  puts "eco: $mode $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# repair hold in shift mode
# The functional repair leaves shift hold alone, and P10 then missed it
# only in shift (-0.160 ns at scan_out, -0.109 ns at u_pre's SRAM inputs).
read_mode shift
set_propagated_clock [all_clocks]
report_mode shift "before repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
report_mode shift "after repair"

# switch to func mode
clear_mode
read_mode func
set_propagated_clock [all_clocks]
write_sdc $reports/eco_func.sdc
puts "eco: func clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
report_mode func "before repair"

# give each controller's own flops a clock buffer
# They sit on the pin's net ahead of the gate, and sign-off wants a tree
# between a clock port and its registers. The clock gate stays on the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# repair slew and load, then setup and hold, and legalize
repair_design
report_check_types -max_slew -max_capacitance -max_fanout
# Buffer removal crashed the setup repair on a routed design (signal 11 in
# UnbufferMove), and its rebuffering strings chains of buffers, so it only
# sizes, swaps, clones and splits.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose
report_mode func "after repair"

# check shift mode again after the functional repair
clear_mode
read_mode shift
set_propagated_clock [all_clocks]
report_mode shift "after func repair"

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
