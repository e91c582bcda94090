# Clock tree

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
open_stage detail
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_layers

# drive each tree from a root buffer beside its controller's mux
# The mux alone drove the wire to the tree's first buffer in the middle of
# its sinks, 0.18 pF, and took 0.5 ns.
set block [ord::get_db_block]
set tree_nets {}
dict for {mux clock} $clock_roots {
  set driver [$block findInst $mux]
  set net [[$driver findITerm X] getNet]
  if {[lindex [split $mux .] 0] in $controller_instances} {
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set name [lindex [split $mux .] 0].u_root
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name $name \
      -net_name ${clock}_tree -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set loads [lmap pin [[[$driver findITerm X] getNet] getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]
    if {[llength $loads] != 1} {
      error "$mux drives [llength $loads] pins after its root buffer went in"
    }
    set buffer [[lindex $loads 0] getInst]
    puts "clock root [$buffer getName] on $clock"
    lappend tree_nets [[[$buffer findITerm X] getNet] getName]
  } else {
    lappend tree_nets [$net getName]
  }
}
detailed_placement

# hold the controllers at their pins
# The tree builder moves a clock mux to the middle of its sinks, which put
# clk_cmp's mux 1.1 mm from its clock gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {[lindex [split [$inst getName] .] 0] in $controller_instances} {
    $inst setPlacementStatus FIRM
  }
}

# build each tree from its controller's mux at the pin, keeping the kit's
# fanout limit of 8 down to the leaves
set balance [expr {$clock_macros_early ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_distance \
  -repair_clock_nets {*}$balance
set_propagated_clock [all_clocks]
global_connect

# legalize the tree buffers
detailed_placement
check_placement -verbose

# time against the built tree, with the port delays read again
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
dict for {clock figure} [clock_tree_figures] {
  lassign $figure registers least mean most
  puts [format "clock: %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $clock $registers $least $most $mean [expr {$most - $least}]]
}
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage cts
