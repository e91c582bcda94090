# Clock tree procedures

# Insertion delay from the pin and spread at the registers of each tree,
# from the latencies that the constraints' arrival helper measures. The
# controllers' own flops sit on the pin clocks, ahead of the trees, and are
# left out. Returns {clock {registers least mean most}} in ns.
proc clock_tree_figures {} {
  global controller_instances
  set figures {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      if {[lindex [split [get_full_name $pin] .] 0] in $controller_instances} continue
      dict for {corner time} $corners {
        lappend times [expr {$time * 1e9}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $clock [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  return $figures
}

# Registers that a tree's root net reaches through its buffers and inverters
proc tree_sinks {root_inst} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $root_inst] findITerm X] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

# Mean latency at one corner, in ns, of the registers of a tree
proc tree_mean {latencies sinks corner} {
  set times {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {[dict exists $sinks [get_full_name [$pin instance]]] && [dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
  }
  if {![llength $times]} {
    error "no latency found for the tree's registers at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Sink pins on a tree's root net with their positions in DBU, the
# controllers' own flops left out
proc root_sinks {net} {
  global controller_instances
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[lindex [split [[$pin getInst] getName] .] 0] in $controller_instances} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $pin $x $y]
  }
  return $sinks
}

# Split sinks into count groups of about equal size, cutting each set
# across its longer side
proc bisect_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sinks]) * $first / $count)}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc sink_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# True if a point lies in the core and off every macro and its halo
proc free_point {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

proc add_clock_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create clock buffer $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Place one buffer a part of a set of sinks, each at the first of the
# fractions of the way from the driver at x y to the part's centroid that
# lies off the macros and their halos: halfway by default, moved along that
# line if the midpoint is not free. Returns
# {x y wire} a part, in DBU, where wire is the path's Manhattan length.
# A first version made every sibling's path as long as the longest by
# pushing short branches sideways. On run D's routes that put 0.40 pF of
# wire on clk_cmp's region nets, and the latest register's branch took
# 0.255 ns of wire delay with a 0.55 ns slew at its end; the groups are
# balanced with delay buffers afterwards anyway (balance_trunk).
proc branch_points {x y parts {fractions {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9 1.0}}} {
  set points {}
  foreach part $parts {
    lassign [sink_centroid $part] center_x center_y
    set point {}
    foreach fraction $fractions {
      set point_x [expr {round($x + ($center_x - $x) * $fraction)}]
      set point_y [expr {round($y + ($center_y - $y) * $fraction)}]
      if {[free_point $point_x $point_y]} {
        set point [list $point_x $point_y]
        break
      }
    }
    if {![llength $point]} {
      set point [list [expr {($center_x + $x) / 2}] [expr {($center_y + $y) / 2}]]
    }
    lassign $point point_x point_y
    lappend points [list $point_x $point_y \
      [expr {abs($point_x - $x) + abs($point_y - $y) + abs($center_x - $point_x) + abs($center_y - $point_y)}]]
  }
  return $points
}

# One level of a trunk below a driver at x y on net input: the sinks are
# split into the level's fanout of parts, each with a buffer. The last
# level's buffers are the taps, one net a group for the leaves. Appends
# the group nets to the caller's list through nets_var.
proc trunk_level {clock input x y sinks fanouts level path nets_var} {
  global clock_tap_buffer
  upvar 1 $nets_var nets
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set fanouts [lassign $fanouts fanout]
  set parts [bisect_sinks $sinks $fanout]
  # A tap drives its group's leaf buffers, which lie all round the group's
  # centroid, so it sits at the centroid. Halfway from its driver, as the
  # other levels are, 14 of probe X9b's 288 tap nets carried over 0.25 pF
  # on the routed extraction (clk_cmp_tap180 0.444 pF), and group 179's
  # registers came 0.2 ns of wire delay after their tap, the latest of the
  # tree at 2.321 ns against a mean of 1.768 ns.
  if {[llength $fanouts]} {
    set points [branch_points $x $y $parts]
  } else {
    set points [branch_points $x $y $parts {1.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1}]
  }
  set index 0
  foreach part $parts point $points {
    lassign $point point_x point_y wire
    set here [concat $path [list $index]]
    if {![llength $fanouts]} {
      # a tap a group, numbered across the trunk
      set group [llength $nets]
      set net [odb::dbNet_create $block ${clock}_group$group]
      $net setSigType CLOCK
      add_clock_buffer $clock_tap_buffer ${clock}_tap$group $point_x $point_y $input $net
      foreach sink $part {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
      lappend nets [$net getName]
    } else {
      # The net must not share its buffer's name: a SPEF node name.N of
      # such a net reads as pin N of the instance, and the timer then drops
      # the node and its wires (P12 and P13: the eight branch nets without
      # or with partial parasitics).
      if {$level == 1} {
        set name ${clock}_branch$index
        set net_name ${clock}_region$index
      } else {
        set name ${clock}_mid[join $here _]
        set net_name ${clock}_part[join $here _]
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      add_clock_buffer $clock_tap_buffer $name $point_x $point_y $input $net
      puts [format "trunk %s: %s, %d sinks, at %.0f %.0f um, %.0f um to the centroid" \
        $clock $name [llength $part] [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}] \
        [expr {double($wire) / $dbu}]]
      trunk_level $clock $net $point_x $point_y $part $fanouts [expr {$level + 1}] $here nets
    }
    incr index
  }
}

# Build a trunk from a controller's mux to groups of its sinks. A root
# buffer beside the mux drives one branch buffer a region, each branch
# buffer the buffers of its region's parts, and so on for each fanout in
# the list; the last level's buffers are the taps, one a group, numbered
# from 0. Returns the group nets, each with its group's sinks.
proc build_trunk {mux clock fanouts} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set driver [$block findInst $mux]
  set root_net [[$driver findITerm X] getNet]

  # add the root buffer beside the mux
  lassign [$driver getLocation] root_x root_y
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  $trunk setSigType CLOCK
  set sinks [root_sinks $root_net]
  add_clock_buffer $clock_root_buffer [lindex [split $mux .] 0].u_root $root_x $root_y $root_net $trunk
  puts [format "trunk %s: %d sinks, fanouts %s, %d groups" $clock [llength $sinks] [join $fanouts { x }] \
    [tcl::mathop::* {*}$fanouts]]
  set nets {}
  trunk_level $clock $trunk $root_x $root_y $sinks $fanouts 1 {} nets
  return $nets
}

# Hang each group's sinks on leaf buffers of their own, at most size sinks
# a leaf, each at the centroid of its sinks' clock pins, so that a tap
# drives its leaves directly. Below a tap of about 175 sinks the tree
# builder put six buffer levels in run D (a buffer at each branch point of
# its binary tree, 0.10 to 0.12 ns a level at the slow corner), where two
# levels of the kit's fanout limit serve 64 sinks. Returns the number of
# leaves.
proc build_leaves {clock nets size} {
  global clock_leaf_buffer
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    # a group net holds no controller flop, so root_sinks keeps every sink
    set net [$block findNet $name]
    set sinks [root_sinks $net]
    set parts [bisect_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $size))}]]
    if {[llength $parts] > $size} {
      error "trunk $clock: $name has [llength $sinks] sinks, more than $size leaves of $size"
    }
    set index 0
    foreach part $parts {
      lassign [sink_centroid $part] x y
      set leaf [odb::dbNet_create $block ${name}_leaf$index]
      $leaf setSigType CLOCK
      foreach sink $part {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $leaf
      }
      add_clock_buffer $clock_leaf_buffer ${name}_leafbuf$index $x $y $net $leaf
      incr index
      incr count
    }
  }
  return $count
}

# Fewest and most buffers, inverters and clock gates between a root cell
# and its sinks
proc tree_levels {root_inst} {
  set block [ord::get_db_block]
  set nets [list [list [[[$block findInst $root_inst] findITerm X] getNet] 0]]
  set least {}
  set most 0
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [list [$out getNet] [expr {$depth + 1}]] }
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set least [expr {$least eq "" ? $depth : min($least, $depth)}]
        set most [expr {max($most, $depth)}]
      }
    }
  }
  return [list $least $most]
}

# Latest late arrival in ns of the registers below each tap of a trunk
proc tap_latest {clock groups} {
  set latest {}
  set names {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set names [string map {\\ {}} [get_full_name [$pin instance]]] [tcl::mathfunc::max {*}[dict values $corners]]
  }
  for {set index 0} {$index < $groups} {incr index} {
    set times {}
    foreach name [dict keys [tree_sinks ${clock}_tap$index]] {
      set name [string map {\\ {}} $name]
      if {[dict exists $names $name]} {
        lappend times [dict get $names $name]
      }
    }
    if {![llength $times]} {
      error "no register found below ${clock}_tap$index"
    }
    lappend latest [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
  }
  return $latest
}

# Delay the taps of early groups, one buffer in front of a tap at a time,
# until every group's latest register is within tolerance of the latest
# group's before balancing. The target stays fixed, because a buffer can
# overshoot by up to half a stage and a moving target then climbs.
proc balance_trunk {clock groups} {
  global clock_delay_buffer clock_balance_tolerance clock_balance_rounds
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest [tap_latest $clock $groups]
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$latest]
    }
    puts "trunk $clock: round $round, latest register by group [join [lmap time $latest {format %.3f $time}] { }] ns"
    set added 0
    for {set index 0} {$index < $groups} {incr index} {
      if {$target - [lindex $latest $index] <= $clock_balance_tolerance} continue
      set tap [$block findInst ${clock}_tap$index]
      lassign [$tap getLocation] x y
      insert_buffer -buffer_cell $clock_delay_buffer -net [[[$tap findITerm A] getNet] getName] \
        -load_pins [list [get_pins ${clock}_tap$index/A]] -buffer_name ${clock}_delay${index}_$round \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    if {!$added} {
      return
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set latest [tap_latest $clock $groups]
  puts "trunk $clock: after $clock_balance_rounds rounds, latest register by group [join [lmap time $latest {format %.3f $time}] { }] ns"
}

# Move each leaf buffer of a built tree that lies more than limit_um from
# the centroid of its sinks to that centroid, with the tree builder's dummy
# loads on its net. In P12 the builder left leaf buffers about 160 um north
# of the bank registers that they clock (clkbuf_5_10_0_clk_cmp_group43 at
# 1936 638 for bank_dout[21] to [30] at y 472 to 483), and the long leaf
# wires gave 55 clock pins a transition over the limit at the typical
# corner. Returns {moved leaves}.
proc center_leaf_drivers {limit_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set moved 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/X]]} continue
    set sinks {}
    set dummies {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [$load getLocation] x y
        }
        lappend sinks [list $pin $x $y]
      } elseif {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } else {
        set leaf 0
        break
      }
    }
    if {!$leaf || ![llength $sinks]} continue
    incr leaves
    lassign [sink_centroid $sinks] center_x center_y
    lassign [$inst getLocation] x y
    if {abs($center_x - $x) + abs($center_y - $y) <= $limit} continue
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $center_x $center_y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  return [list $moved $leaves]
}
