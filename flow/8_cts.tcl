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

# build the designed trunks
# Left to itself, the tree builder put a buffer at every branch point of
# clk_cmp's tree across the core, 17 levels in P11. A trunk takes the clock
# to equal groups of sinks instead. The builder filled each group below its
# tap with six more levels in run D; the trunks' groups now get leaf
# buffers of their own (build_leaves, flow/lib/clock.tcl), and the builder
# builds hclk's tree alone.
set block [ord::get_db_block]
set tree_nets {}
dict for {mux clock} $clock_roots {
  if {[dict exists $clock_trunks $clock]} {
    set groups [build_trunk $mux $clock [dict get $clock_trunks $clock]]
    foreach pattern $clock_loops {
      puts "trunk $clock: [join_loop_sinks $groups $pattern $clock_group_capacity] sinks of a register loop joined on one tap"
    }
    if {[dict exists $clock_trunk_leaves $clock]} {
      # the trunk's own leaves, and no tree from the builder
      set leaves [build_leaves $clock $groups [dict get $clock_trunk_leaves $clock]]
      puts "trunk $clock: [llength $groups] groups on $leaves leaf buffers"
    } else {
      lappend tree_nets {*}$groups
    }
  } else {
    lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
  }
}

# give the register-file gates left in the tap groups leaves of their own
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [lindex [split [$inst getName] .] 0] in $controller_instances} continue
  if {[llength [gate_sinks $inst]] > [domain_gate_least]} continue
  set leaves [gate_leaves $inst]
  if {$leaves} {
    puts "trunk: [$inst getName] in a tap group, on $leaves leaf buffers"
  }
}

# build each tree below its root or tap, keeping the kit's fanout limit of
# 8 down to the leaves
set balance [expr {$clock_macros_early ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_distance \
  -repair_clock_nets -apply_ndr none {*}$balance
set_propagated_clock [all_clocks]
global_connect

# move the outliers of wide leaves to a near leaf with room
puts "clock: [pull_far_sinks $clock_fanout $clock_leaf_reach $clock_tap_reach] sinks moved to a nearer leaf"

# bring each leaf buffer to its sinks
lassign [center_leaf_drivers $clock_leaf_distance] moved leaves
puts "clock: $moved of $leaves leaf buffers moved to their sinks' centroid"

# drive each tree from a root buffer beside its controller's mux
# The mux alone drove the wire to the tree's first buffer in the middle of
# its sinks, 0.21 pF, and took 0.5 ns. A trunk has its own root buffer,
# so with both controllers' clocks on trunks this adds none; it stays for
# a controller's clock that the tree builder builds.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {mux clock} $clock_roots {
  if {[lindex [split $mux .] 0] ni $controller_instances} continue
  if {[dict exists $clock_trunks $clock]} continue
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

# feed scan_clk to the controllers' muxes
lassign [feed_scan_clock scan_clk] removed muxes
puts "clock: scan_clk fed to $muxes muxes, $removed placement buffers removed"

# The trunk wires keep the default width and spacing.
# In P12 they took a rule of twice the width and spacing on Metal4 and
# Metal5: the router left one of the eight branch nets open with three
# minimum-area violations on it, and sign-off's extraction gave all eight
# branch nets no or partial parasitics. The tree builder adds no rule of
# its own either (-apply_ndr none).

# legalize the tree buffers
detailed_placement
check_placement -verbose

# time against the built tree, with the port delays read again
set ::clock_tree_built 1
read_mode func

# balance the trunk's groups
# The tree builder gives each group a tree of its own depth, so the groups'
# latest registers come out up to two buffer stages apart.
dict for {mux clock} $clock_roots {
  if {[dict exists $clock_trunks $clock]} {
    balance_trunk $clock [trunk_heads $clock]
  }
}
dict for {mux clock} $clock_roots {
  if {[dict exists $clock_leaf_margins $clock]} {
    balance_leaves $clock [dict get $clock_leaf_margins $clock] $clock_balance_rounds
  }
}
check_placement -verbose

estimate_parasitics -placement
dict for {clock figure} [clock_tree_figures] {
  lassign $figure registers least mean most
  puts [format "clock: %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $clock $registers $least $most $mean [expr {$most - $least}]]
}
dict for {mux clock} $clock_roots {
  lassign [tree_levels $mux] least most
  puts [format "clock: %-8s %d to %d buffer levels below the mux" $clock $least $most]
}
set heaviest {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]]} continue
  set load [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]
  if {![llength $heaviest] || $load > [lindex $heaviest 0]} {
    set heaviest [list $load [$inst getName] [$net getName]]
  }
}
puts [format "clock: largest buffer load %.3f pF, %s on %s" [expr {[lindex $heaviest 0] * 1e12}] \
  [lindex $heaviest 1] [lindex $heaviest 2]]
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage cts
