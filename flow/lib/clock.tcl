# Clock tree procedures

source flow/lib/bisect.tcl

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

# Registers that a tree's root net reaches through its buffers and
# inverters, and with macros set its SRAMs too. A trunk group can hold an
# SRAM's clock pin alone, as its cuts fall in gaps between sinks.
proc tree_sinks {root_inst {macros 0}} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [[$block findInst $root_inst] getITerms] {
    if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
  }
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
      } elseif {[[$inst getMaster] isSequential] || ($macros && [[$inst getMaster] isBlock])} {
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

# Each macro's box grown by its halo, in DBU
proc macro_boxes {} {
  global macro_halo clock_macro_boxes
  if {![info exists clock_macro_boxes]} {
    set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set clock_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $clock_macro_boxes
}

# True if a point lies in the core and off every macro and its halo
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# True if a vertical run at x between y0 and y1 crosses a macro or its
# halo. The clock is routed on Metal4 and Metal5 alone, and the SRAMs block
# Metal1 to Metal4, so only Metal5, which runs horizontally, crosses them.
proc vertical_blocked {x y0 y1} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box [macro_boxes] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x > $box_x0 && $x < $box_x1 && $high > $box_y0 && $low < $box_y1} {
      return 1
    }
  }
  return 0
}

# Corners of a Manhattan path from x0 y0 to x1 y1 whose vertical run
# crosses no macro: an L where one is free, else a detour whose vertical
# run passes beside the nearest macro edge. The trunk's nets used to cross
# the SRAM rows: in probe X9c clk_cmp_mid5_5 lay between u_bank0 and u_bank1
# and drove taps below u_bank0, which the router reached round the bank.
# The tree stage read that net as a straight one, and the routed extraction
# gave 0.64 ns of wire delay to its farthest tap.
proc clock_path {x0 y0 x1 y1} {
  if {![vertical_blocked $x1 $y0 $y1]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  if {![vertical_blocked $x0 $y0 $y1]} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set clear [expr {round(10 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set best {}
  foreach box [macro_boxes] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach x [list [expr {$box_x0 - $clear}] [expr {$box_x1 + $clear}]] {
      if {$x < [$core xMin] || $x > [$core xMax] || [vertical_blocked $x $y0 $y1]} continue
      set cost [expr {abs($x - $x0) + abs($x - $x1)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x]
      }
    }
  }
  if {![llength $best]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  set x [lindex $best 1]
  return [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
}

# Point at a distance along a path of corners
proc path_point {path distance} {
  set walked 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $distance && $length > 0} {
      set part [expr {double($distance - $walked) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $path end]
}

# Net that feeds a trunk buffer at x1 y1 from a driver at x0 y0 on net
# input: the input net itself, or the last net of a chain of repeaters
# along the path. A detour gets a repeater at each of its two corners, so
# that each of the chain's nets is an L that the router can take as
# estimated, and every leg longer than clock_trunk_span gets repeaters
# spread evenly along it.
proc clock_feed {input x0 y0 x1 y1 name} {
  global clock_tap_buffer clock_trunk_span
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($clock_trunk_span * $dbu)}]
  set step [expr {round(10 * $dbu)}]
  set path [clock_path $x0 $y0 $x1 $y1]

  # the stops along the path, as distances from the driver
  set ends [list 0]
  set walked 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] corner [lrange $path 1 end] {
    lassign $from a b
    lassign $to c d
    set walked [expr {$walked + abs($c - $a) + abs($d - $b)}]
    if {[llength $path] == 4 && $corner ne [lindex $path end]} {
      lappend ends $walked
    }
  }
  lappend ends $walked
  set stops {}
  foreach start [lrange $ends 0 end-1] end [lrange $ends 1 end] {
    set legs [expr {int(ceil(double($end - $start) / $span))}]
    for {set leg 1} {$leg < $legs} {incr leg} {
      lappend stops [expr {$start + ($end - $start) * $leg / $legs}]
    }
    if {$end != $walked && $end > $start} {
      lappend stops $end
    }
  }

  # chain the repeaters, each on the nearest free point along the path
  set net $input
  set index 0
  foreach stop [lsort -integer $stops] {
    set point {}
    for {set offset 0} {$offset <= 20} {incr offset} {
      foreach sign {1 -1} {
        set distance [expr {$stop + $sign * $offset * $step}]
        if {$distance <= 0 || $distance >= $walked} continue
        lassign [path_point $path $distance] x y
        if {[free_point $x $y]} {
          set point [list $x $y]
          break
        }
      }
      if {[llength $point]} break
    }
    if {![llength $point]} continue
    lassign $point x y
    set next [odb::dbNet_create [ord::get_db_block] ${name}_hop$index]
    $next setSigType CLOCK
    add_clock_buffer $clock_tap_buffer ${name}_rep$index $x $y $net $next
    set net $next
    incr index
  }
  if {$index} {
    puts [format "trunk: %s fed through %d repeaters over %.0f um" $name $index [expr {double($walked) / $dbu}]]
  }
  return $net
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
    # along the path that the clock can take, so that a buffer is not left
    # on the far side of an SRAM row from its part (clock_path)
    set path [clock_path $x $y $center_x $center_y]
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set point {}
    foreach fraction $fractions {
      if {[llength $path] == 4} {
        lassign [path_point $path [expr {round($length * $fraction)}]] point_x point_y
      } else {
        set point_x [expr {round($x + ($center_x - $x) * $fraction)}]
        set point_y [expr {round($y + ($center_y - $y) * $fraction)}]
      }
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
  global clock_tap_buffer clock_group_capacity clock_fanout clock_gate_direct
  upvar 1 $nets_var nets
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set fanouts [lassign $fanouts fanout]
  # Register-file gates take a tap's place on the last level's driver, as
  # many as its fanout leaves room for, and the rest join the tap groups.
  if {![llength $fanouts]} {
    set gates {}
    set registers {}
    foreach sink $sinks {
      set inst [[lindex $sink 0] getInst]
      if {![is_clock_gate $inst]} {
        lappend registers $sink
      } elseif {![dict exists $::clock_placed_gates [$inst getName]]} {
        dict set ::clock_placed_gates [$inst getName] 1
        lappend gates $sink
      }
    }
    set needed [expr {max(1, int(ceil(double([llength $registers]) / $clock_group_capacity)))}]
    set room [expr {max(0, $clock_fanout - $needed)}]
    set taken [lrange $gates 0 [expr {$room - 1}]]
    set gates [lrange $gates $room end]
    foreach sink $taken {
      hang_register_file_gate $clock [[lindex $sink 0] getInst] $input $x $y
    }
    # The gates left over hang on the taps, each in a leaf's place, so each
    # counts as a leaf's worth of sinks in the cut. The last level takes as
    # many taps as its sinks need, within the driver's fanout.
    set sinks $registers
    foreach sink $gates {
      lappend sinks {*}[lrepeat $clock_gate_direct $sink]
    }
    if {![llength $sinks]} {
      return
    }
    set fanout [expr {min($clock_fanout - [llength $taken], max($fanout, int(ceil(double([llength $sinks]) / $clock_group_capacity))))}]
  }
  set parts [bisect_sinks $sinks $fanout [expr {$clock_group_capacity * [tcl::mathop::* {*}$fanouts]}]]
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
      set feed [clock_feed $input $x $y $point_x $point_y ${clock}_tap$group]
      add_clock_buffer $clock_tap_buffer ${clock}_tap$group $point_x $point_y $feed $net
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
      set feed [clock_feed $input $x $y $point_x $point_y $name]
      add_clock_buffer $clock_tap_buffer $name $point_x $point_y $feed $net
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
# from 0. A clock gate with more sinks than a group holds is a domain
# gate: it hangs on the root buffer, drives a buffer of its own and a
# trunk of its domain's sinks below it, whose taps continue the numbering.
# Returns the group nets, each with its group's sinks.
proc build_trunk {mux clock fanouts} {
  global clock_root_buffer clock_fanout
  set block [ord::get_db_block]
  set driver [$block findInst $mux]
  set root_net [[$driver findITerm X] getNet]

  # add the root buffer beside the mux
  lassign [$driver getLocation] root_x root_y
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  $trunk setSigType CLOCK
  # A register-file gate counts in the cuts as clock_gate_weight sinks, so
  # that the gates of one register file spread over several parts.
  global clock_gate_weight
  set ::clock_placed_gates {}
  set sinks {}
  set domains {}
  foreach sink [root_sinks $root_net] {
    set inst [[lindex $sink 0] getInst]
    if {![is_clock_gate $inst]} {
      lappend sinks $sink
    } elseif {[llength [gate_sinks $inst]] > [domain_gate_least]} {
      lappend domains $inst
    } else {
      lappend sinks {*}[lrepeat $clock_gate_weight $sink]
    }
  }
  add_clock_buffer $clock_root_buffer [lindex [split $mux .] 0].u_root $root_x $root_y $root_net $trunk
  puts [format "trunk %s: %d sinks, fanouts %s, %d groups, %d domain gates" $clock [llength $sinks] \
    [join $fanouts { x }] [tcl::mathop::* {*}$fanouts] [llength $domains]]
  set nets {}
  trunk_level $clock $trunk $root_x $root_y $sinks $fanouts 1 {} nets

  # The largest domains hang on the root buffer beside the branches, and
  # the rest on the branch buffer nearest their sinks, as fanout allows.
  set domains [lsort -decreasing -integer -index 1 [lmap gate $domains {list $gate [llength [gate_sinks $gate]]}]]
  set room [expr {$clock_fanout - [lindex $fanouts 0]}]
  set loads {}
  for {set branch 0} {$branch < [lindex $fanouts 0]} {incr branch} {
    dict set loads $branch [expr {[llength $fanouts] > 1 ? [lindex $fanouts 1] : 0}]
  }
  set index 0
  foreach entry $domains {
    set gate [lindex $entry 0]
    if {$index < $room} {
      build_domain $clock $gate $trunk $root_x $root_y $index nets
    } else {
      lassign [sink_centroid [gate_sinks $gate]] center_x center_y
      set best {}
      dict for {branch count} $loads {
        if {$count >= $clock_fanout} continue
        lassign [[$block findInst ${clock}_branch$branch] getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $branch $x $y]
        }
      }
      if {![llength $best]} {
        error "trunk $clock: no root or branch buffer has room for [$gate getName]"
      }
      lassign $best distance branch x y
      dict incr loads $branch
      build_domain $clock $gate [$block findNet ${clock}_region$branch] $x $y $index nets
    }
    incr index
  }
  return $nets
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}

# Sink pins below a clock gate's output, with their positions in DBU
proc gate_sinks {gate} {
  return [root_sinks [[$gate findITerm GCLK] getNet]]
}

# A gate with more sinks than this heads a domain of its own
proc domain_gate_least {} {
  global clock_group_capacity
  return $clock_group_capacity
}

# Fanouts of a domain's trunk below its gate's buffer: one level of taps,
# or two levels, each at most the kit's fanout limit
proc domain_fanouts {count} {
  global clock_group_capacity clock_fanout clock_domain_fill
  # A domain that fits on one level at most of a group's capacity keeps one
  # level, with as many taps as the fill asks within the fanout limit.
  set taps [expr {max(1, int(ceil(double($count) / ($clock_group_capacity * $clock_domain_fill))))}]
  if {$taps <= $clock_fanout || $count <= $clock_fanout * $clock_group_capacity * 0.85} {
    return [list [expr {min($taps, $clock_fanout)}]]
  }
  set first [expr {int(ceil(double($taps) / $clock_fanout))}]
  if {$first > $clock_fanout} {
    error "a domain of $count sinks needs more than two levels"
  }
  return [list $first [expr {int(ceil(double($taps) / $first))}]]
}

# Hang a domain gate on a trunk net beside its driver at x y: the gate
# drives a buffer beside it, which drives the domain's own trunk. At the
# first branch point towards its sinks, each gate of probe N1 hung 300 to
# 750 um from the root buffer, and the routed ECO gave every one a clock
# buffer of its own in front of it.
proc build_domain {clock gate input x y index nets_var} {
  global clock_tap_buffer
  upvar 1 $nets_var nets
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sinks [gate_sinks $gate]
  set fanouts [domain_fanouts [llength $sinks]]
  set point_x $x
  set point_y $y

  # move the gate beside its driver and feed it
  $gate setLocation $point_x $point_y
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input

  # the gate's buffer, then the domain's trunk
  set gated [[$gate findITerm GCLK] getNet]
  set domain [odb::dbNet_create $block ${clock}_domain${index}_root]
  $domain setSigType CLOCK
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  add_clock_buffer $clock_tap_buffer ${clock}_domainbuf$index $point_x $point_y $gated $domain
  set first [llength $nets]
  trunk_level $clock $domain $point_x $point_y $sinks $fanouts 2 [list d$index] nets
  puts [format "trunk %s: domain %d, %s, %d sinks, fanouts %s, groups %d to %d, gate at %.0f %.0f um" \
    $clock $index [$gate getName] [llength $sinks] [join $fanouts { x }] $first [expr {[llength $nets] - 1}] \
    [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
}

# Hang a register-file gate on a trunk level's net in a tap's place,
# beside the net's driver at x y. It drives up to clock_gate_direct
# registers itself, and more through a buffer beside it and leaf buffers
# of at most that many each.
proc hang_register_file_gate {clock gate input x y} {
  set sinks [gate_sinks $gate]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input
  dict lappend ::clock_register_file_gates $clock [$gate getName]
  gate_leaves $gate
}

# Give a gate that drives more than clock_gate_direct registers leaf
# buffers of at most that many each. Returns the number of leaves.
proc gate_leaves {gate} {
  global clock_leaf_buffer clock_gate_direct clock_gate_buffer clock_fanout
  set block [ord::get_db_block]
  set sinks [gate_sinks $gate]
  if {[llength $sinks] <= $clock_gate_direct} {
    return 0
  }
  # The gate drives one buffer beside it, and the buffer the leaves: the
  # gate itself, an sg13g2_slgcp_1, drove four leaves of a word at a 0.79 ns
  # slew in probe X11.
  set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  set gated [odb::dbNet_create $block ${name}_drive]
  $gated setSigType CLOCK
  lassign [$gate getLocation] gate_x gate_y
  add_clock_buffer $clock_gate_buffer ${name}_buf $gate_x $gate_y [[$gate findITerm GCLK] getNet] $gated
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  set index 0
  foreach part [leaf_parts $sinks $clock_gate_direct $clock_fanout] {
    lassign [sink_centroid $part] leaf_x leaf_y
    set leaf [odb::dbNet_create $block ${name}_leaf$index]
    $leaf setSigType CLOCK
    foreach sink $part {
      [lindex $sink 0] connect $leaf
    }
    add_clock_buffer $clock_leaf_buffer ${name}_leafbuf$index $leaf_x $leaf_y $gated $leaf
    incr index
  }
  return $index
}

# Number of a trunk's groups, from its taps' names
proc trunk_groups {clock} {
  set count 0
  while {[[ord::get_db_block] findNet ${clock}_group$count] ne "NULL"} {
    incr count
  }
  if {!$count} {
    error "trunk $clock has no taps"
  }
  return $count
}

# Move the sinks whose names (without escapes) match a register loop's
# pattern onto the one group net among nets that holds most of them, so
# that the loop's paths share the trunk down to its tap. Returns the number
# of sinks moved.
proc join_loop_sinks {nets pattern capacity} {
  set block [ord::get_db_block]
  set found {}
  foreach name $nets {
    foreach pin [[$block findNet $name] getITerms] {
      if {[$pin isOutputSignal]} continue
      if {[regexp $pattern [string map {\\ {}} [[$pin getInst] getName]]]} {
        dict lappend found $name $pin
      }
    }
  }
  if {[dict size $found] < 2} {
    return 0
  }
  set best {}
  dict for {name pins} $found {
    if {![llength $best] || [llength $pins] > [llength [dict get $found $best]]} {
      set best $name
    }
  }
  set target [$block findNet $best]
  set size [llength [lmap pin [$target getITerms] {
    if {[$pin isOutputSignal]} continue
    set pin
  }]]
  set moved 0
  set left 0
  dict for {name pins} $found {
    if {$name eq $best} continue
    foreach pin $pins {
      if {$size >= $capacity} {
        incr left
        continue
      }
      $pin disconnect
      $pin connect $target
      incr size
      incr moved
    }
  }
  if {$left} {
    puts "trunk: $best is full, $left sinks of the loop stay on other taps"
  }
  return $moved
}

# Hang each group's sinks on leaf buffers of their own, at most size sinks
# a leaf, each at the centroid of its sinks' clock pins, so that a tap
# drives its leaves directly. Below a tap of about 175 sinks the tree
# builder put six buffer levels in run D (a buffer at each branch point of
# its binary tree, 0.10 to 0.12 ns a level at the slow corner), where two
# levels of the kit's fanout limit serve 64 sinks. Returns the number of
# leaves.
proc build_leaves {clock nets size} {
  global clock_leaf_buffer clock_fanout
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    # a group net holds no controller flop, so root_sinks keeps every sink
    set net [$block findNet $name]
    # A register-file gate in the group hangs on the tap beside the
    # leaves, as fanout allows, and drives leaves of its own.
    set sinks {}
    set gates {}
    foreach sink [root_sinks $net] {
      if {[is_clock_gate [[lindex $sink 0] getInst]]} {
        lappend gates $sink
      } else {
        lappend sinks $sink
      }
    }
    set room [expr {$clock_fanout - int(ceil(double([llength $sinks]) / $size))}]
    if {[llength $gates] > $room} {
      lappend sinks {*}[lrange $gates $room end]
      set gates [lrange $gates 0 [expr {$room - 1}]]
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
    foreach gate $gates {
      set inst [[lindex $gate 0] getInst]
      $inst setLocation $tap_x $tap_y
      $inst setPlacementStatus PLACED
      gate_leaves $inst
    }
    if {![llength $sinks]} continue
    set parts [leaf_parts $sinks $size [expr {$clock_fanout - [llength $gates]}]]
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
      set feed [clock_feed $net $tap_x $tap_y $x $y ${name}_leafbuf$index]
      add_clock_buffer $clock_leaf_buffer ${name}_leafbuf$index $x $y $feed $leaf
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

# The cells that head a trunk's groups: its taps, and the register-file
# gates that this session hung in a tap's place
proc trunk_heads {clock} {
  set heads {}
  for {set index 0} {$index < [trunk_groups $clock]} {incr index} {
    lappend heads ${clock}_tap$index
  }
  if {[info exists ::clock_register_file_gates] && [dict exists $::clock_register_file_gates $clock]} {
    lappend heads {*}[dict get $::clock_register_file_gates $clock]
  }
  return $heads
}

# Latest late arrival in ns of the registers below each head of a trunk
proc tap_latest {clock heads} {
  set latest {}
  set names {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set names [string map {\\ {}} [get_full_name [$pin instance]]] [tcl::mathfunc::max {*}[dict values $corners]]
  }
  foreach head $heads {
    set times {}
    foreach name [dict keys [tree_sinks $head 1]] {
      set name [string map {\\ {}} $name]
      if {[dict exists $names $name]} {
        lappend times [dict get $names $name]
      }
    }
    if {![llength $times]} {
      error "no register found below $head, of [dict keys [tree_sinks $head 1]]"
    }
    lappend latest [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
  }
  return $latest
}

# The cell that drives an instance's input pin
proc input_driver {inst input} {
  foreach pin [[[$inst findITerm $input] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "no driver on [$inst getName]/$input"
}

# Take a delay buffer out of the tree again, joining its loads to its input
# net. The resizer's remove_buffers is not used, because with a name that
# matches nothing it strips every buffer of the design.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $inst} continue
    $pin disconnect
    $pin connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay the early groups, one buffer in front of a group's head at a time,
# until every group's latest register is within tolerance of the latest
# group's before balancing. The target stays fixed, because a buffer can
# overshoot by up to half a stage and a moving target then climbs. A buffer
# that takes its group more than clock_balance_overshoot past the target is
# taken out again and the group left as it was: in run W1 such buffers set
# the tree's latest register 0.07 ns past the latest group's.
proc balance_trunk {clock heads} {
  global clock_delay_buffer clock_balance_tolerance clock_balance_rounds clock_balance_overshoot
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set done {}
  set last {}
  for {set round 1} {$round <= $clock_balance_rounds + 1} {incr round} {
    estimate_parasitics -placement
    set latest [tap_latest $clock $heads]
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$latest]
    }
    set undone 0
    foreach head $heads time $latest {
      if {[dict exists $last $head] && $time > $target + $clock_balance_overshoot} {
        remove_delay_buffer [dict get $last $head]
        dict set done $head 1
        incr undone
      }
    }
    if {$undone} {
      puts "trunk $clock: round $round, $undone delay buffers past the target taken out"
      estimate_parasitics -placement
      set latest [tap_latest $clock $heads]
    }
    set last {}
    puts "trunk $clock: round $round, latest register by group [join [lmap time $latest {format %.3f $time}] { }] ns"
    if {$round > $clock_balance_rounds} {
      return
    }
    set added 0
    set index 0
    foreach head $heads time $latest {
      if {![dict exists $done $head] && $target - $time > $clock_balance_tolerance} {
        set inst [$block findInst $head]
        set input [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -net [[[$inst findITerm $input] getNet] getName] \
          -load_pins [list [get_pins $head/$input]] -buffer_name ${clock}_delay${index}_$round \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict set last $head [input_driver $inst $input]
        incr added
      }
      incr index
    }
    if {!$added} {
      return
    }
    detailed_placement
  }
}

# Delay the early leaves of a balanced trunk, one buffer in front of a
# leaf driver at a time, until no leaf's latest register lies more than
# margin below the clock's latest. In run W1's tree the ungated registers
# of a group that also held register-file gates came a gate and a leaf
# buffer earlier than the gated ones (u_cmp.recip_write at 1.618 ns against
# 2.110 for its group), which the group balancing cannot see. A leaf driver
# is a buffer or a gate whose net holds registers and SRAM clock pins
# alone, since the SRAMs are balanced with their read registers. Leaves of
# clock gates are left as they are.
proc balance_leaves {clock margin rounds} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set gate [is_clock_gate $inst]
    if {!$gate && ![string match sg13g2_buf_* $master]} continue
    if {[lindex [split [$inst getName] .] 0] in $::controller_instances} continue
    set output [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]]} continue
    set sinks {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      if {[string match clkload* [$load getName]]} continue
      if {[[$load getMaster] isBlock] || ([[$pin getMTerm] getName] eq "CLK" && [[$load getMaster] isSequential]
                                          && ![is_clock_gate $load])} {
        lappend sinks [string map {\\ {}} [$load getName]]
      } else {
        set leaf 0
        break
      }
    }
    if {$leaf && [llength $sinks]} {
      lappend leaves [list $inst [expr {$gate ? "CLK" : "A"}] $sinks]
    }
  }
  set added_total 0
  set done {}
  set last {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set names {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      dict set names [string map {\\ {}} [get_full_name [$pin instance]]] [tcl::mathfunc::max {*}[dict values $corners]]
    }
    set latest {}
    foreach entry $leaves {
      set times [lmap name [lindex $entry 2] {
        if {![dict exists $names $name]} continue
        dict get $names $name
      }]
      lappend latest [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] * 1e9 : ""}]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $names]]
      set target [expr {$target * 1e9}]
    }
    set undone 0
    set index 0
    foreach entry $leaves time $latest {
      incr index
      if {[dict exists $last $index] && $time ne "" && $time > $target + $::clock_balance_overshoot} {
        remove_delay_buffer [dict get $last $index]
        dict set done $index 1
        incr undone
        incr added_total -1
      }
    }
    set last {}
    if {$undone} {
      puts "trunk $clock: leaf round $round, $undone delay buffers past the target taken out"
    }
    if {$round > $rounds} {
      break
    }
    set added 0
    set index 0
    foreach entry $leaves time $latest {
      incr index
      if {[dict exists $done $index]} continue
      if {$time eq "" || $target - $time <= $margin} continue
      lassign $entry inst input
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $clock_delay_buffer -net [[[$inst findITerm $input] getNet] getName] \
        -load_pins [list [get_pins [$inst getName]/$input]] -buffer_name ${clock}_leafdelay${index}_$round \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict set last $index [input_driver $inst $input]
      incr added
    }
    set early [llength [lsearch -all -regexp [lmap t $latest {expr {$t eq "" ? 0 : ($target - $t > $margin)}}] {^1$}]]
    puts [format "trunk %s: leaf round %d, %d leaves, %d more than %.3f ns below %.3f ns, %d buffers added" \
      $clock $round [llength $leaves] $early $margin $target $added]
    incr added_total $added
    if {!$added} {
      break
    }
    detailed_placement
  }
  return $added_total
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

# Feed a scan clock port to its loads, the controllers' muxes, through a
# root buffer beside the port and a chain of repeaters to each mux. The
# repair at placement had hung both clk_cmp's and hclk's muxes on one
# sg13g2_buf_2 with 0.277 pF of wire: in run W1 scan_clk left clk_cmp's
# mux at 1.645 ns and clk_cap's at 0.634 ns, which put scan_clk's port
# registers 1.827 ns from the clock's mean in shift (limit 1.2 ns).
proc feed_scan_clock {port} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # collect the buffers below the port and the pins that they end on
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach fed $nets {
      foreach pin [$fed getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  foreach pin $loads {
    if {![string match sg13g2_mux2_* [[[$pin getInst] getMaster] getName]]} {
      error "$port reaches [[$pin getInst] getName], not a clock mux"
    }
  }

  # take the old buffers out
  foreach pin $loads {
    $pin disconnect
  }
  foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # root buffer on the core's edge beside the port
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  add_clock_buffer $clock_root_buffer ${port}_root_buf $x $y $net $root

  # one chain to each mux
  foreach pin $loads {
    set inst [$pin getInst]
    lassign [$inst getLocation] mux_x mux_y
    set name ${port}_[string map {. _} [$inst getName]]
    $pin connect [clock_feed $root $x $y $mux_x $mux_y $name]
  }
  return [list [llength $buffers] [llength $loads]]
}

# Nearest clock gate or mux above a clock buffer, the node below which its
# sinks may move
proc clock_domain_node {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[$inst findITerm A] eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Move the outlying sinks of leaves wider than clock_leaf_span to a
# nearby leaf with room below the same gate or mux, or to a new leaf on a
# nearby tap of the same domain. A group that is full,
# eight leaves of eight, cannot take another leaf: run W2's
# clk_cmp_group37_leafbuf4 held u_bank0's clock pin and seven registers
# over 704 um. Returns the number of sinks moved.
proc pull_far_sinks {size reach_um tap_reach_um} {
  global clock_leaf_span
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($clock_leaf_span * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set tap_reach [expr {round($tap_reach_um * $dbu)}]

  # the leaves, their nets and their domains
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {_leafbuf[0-9]+$} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set plain 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
      if {![[[$pin getInst] getMaster] isSequential] && ![[[$pin getInst] getMaster] isBlock]} {
        set plain 0
      }
    }
    if {!$plain} continue
    dict set leaves [$inst getName] [list $net [clock_domain_node $inst]]
  }

  set moved 0
  dict for {name leaf} $leaves {
    lassign $leaf net domain
    for {set round 0} {$round < $size} {incr round} {
      set sinks [leaf_sinks $net]
      if {[llength $sinks] < 2 || [sink_spread $sinks] <= $span} break

      # the sink farthest from the others
      lassign [sink_centroid $sinks] center_x center_y
      set far {}
      foreach sink $sinks {
        lassign $sink pin x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {![llength $far] || $distance > [lindex $far 0]} {
          set far [list $distance $sink]
        }
      }
      lassign [lindex $far 1] pin x y

      # the nearest leaf with room in the same domain
      set best {}
      dict for {other entry} $leaves {
        lassign $entry other_net other_domain
        if {$other eq $name || $other_domain ne $domain} continue
        set other_sinks [leaf_sinks $other_net]
        if {[llength $other_sinks] >= $size || ![llength $other_sinks]} continue
        lassign [sink_centroid $other_sinks] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance > $reach || $distance >= [lindex $far 0]} continue
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $other_net $other]
        }
      }
      # else a leaf of its own on the nearest tap of the domain with room
      if {![llength $best]} {
        set best [new_leaf_near $leaves $domain $x $y $tap_reach]
        if {![llength $best]} break
        lassign $best distance leaf_net leaf_name
        dict set leaves $leaf_name [list $leaf_net $domain]
      }
      $pin disconnect
      $pin connect [lindex $best 1]
      puts [format "clock: %s moved from %s to %s (%.0f um)" [[$pin getInst] getName] $name [lindex $best 2] \
        [expr {double([lindex $best 0]) / $dbu}]]
      incr moved
    }
  }
  return $moved
}

# Leaf buffer at x y on the tap of the nearest leaf of a domain whose tap
# has room, within reach, as {distance net name}, or nothing
proc new_leaf_near {leaves domain x y reach} {
  global clock_leaf_buffer clock_fanout
  set block [ord::get_db_block]
  set best {}
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_domain
    if {$leaf_domain ne $domain || ![regexp {^(.*)_group([0-9]+)_leafbuf[0-9]+$} $name -> clock index]} continue
    set tap [$block findInst ${clock}_tap$index]
    if {$tap eq "NULL"} continue
    lassign [[$block findInst $name] getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance > $reach || ([llength $best] && $distance >= [lindex $best 0])} continue
    set tap_net [[$tap findITerm X] getNet]
    set loads [llength [lmap pin [$tap_net getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]]
    if {$loads >= $clock_fanout} continue
    set best [list $distance $tap $tap_net ${clock}_group$index]
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best distance tap tap_net group
  set index 0
  while {[$block findInst ${group}_leafbuf$index] ne "NULL"} {
    incr index
  }
  set leaf [odb::dbNet_create $block ${group}_leaf$index]
  $leaf setSigType CLOCK
  lassign [$tap getLocation] tap_x tap_y
  set feed [clock_feed $tap_net $tap_x $tap_y $x $y ${group}_leafbuf$index]
  add_clock_buffer $clock_leaf_buffer ${group}_leafbuf$index $x $y $feed $leaf
  puts [format "clock: %s_leafbuf%d on %s for an outlier" $group $index [$tap getName]]
  return [list $distance $leaf ${group}_leafbuf$index]
}

# Sink pins of a leaf net, with their positions in DBU
proc leaf_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    lappend sinks [list $pin $x $y]
  }
  return $sinks
}
