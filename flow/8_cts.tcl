# Clock tree

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
open_stage detail
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_layers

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
clock_tree_synthesis -clk_nets [clock_root_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_distance \
  -repair_clock_nets {*}$balance
set_propagated_clock [all_clocks]
global_connect

# drive each tree from a root buffer beside its controller's mux
# The mux alone drove the wire to the tree's first buffer in the middle of
# its sinks, 0.21 pF, and took 0.5 ns. The buffer goes in after the tree,
# because the tree builder skips a net that a buffer already drives.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {mux clock} $clock_roots {
  if {[lindex [split $mux .] 0] ni $controller_instances} continue
  set driver [$block findInst $mux]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $clock_root_buffer -net [[[$driver findITerm X] getNet] getName] \
    -buffer_name [lindex [split $mux .] 0].u_root -net_name ${clock}_mux \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads [lmap pin [[[$driver findITerm X] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    set pin
  }]
  if {[llength $loads] != 1} {
    error "$mux drives [llength $loads] pins after its root buffer went in"
  }
  puts "clock root [[[lindex $loads 0] getInst] getName] on $clock"
}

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
