# Floorplan and scan check

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/floorplan.tcl
source constraints/scan_chains.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/stitch.odb"}]
puts "check_floorplan: $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline: aspect ratio and long side
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$width / $height}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail [format "die is %.2f x %.2f um, a ratio of %.3f against %.3f" $width $height $ratio $aspect_ratio]
} else {
  pass [format "die %.2f x %.2f um, ratio %.3f, long side east-west" $width $height $ratio]
}

# utilization: cells and macros over the core. The starting figure leaves
# out buffers, which the flow removes from the synthesized netlist before it
# sizes the core and which placement and repair add back.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  } elseif {![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
    if {[string match sg13g2_buf_* $name]} {
      set buffer_area [expr {$buffer_area + [area [$inst getBBox]]}]
    } else {
      set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    }
    lappend cells $inst
  }
}
set core_area [area $core]
set starting [expr {($cell_area + $macro_area) / $core_area}]
set placed [expr {($cell_area + $buffer_area + $macro_area) / $core_area}]
set figures [format "cells %.0f um2, buffers %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $buffer_area $macro_area $core_area]
if {abs($starting - $utilization) > 0.02} {
  fail [format "starting utilization %.1f%% against %.1f%% (%s)" [expr {100 * $starting}] [expr {100 * $utilization}] $figures]
} else {
  pass [format "starting utilization %.1f%% against %.1f%%, %.1f%% with buffers (%s)" \
    [expr {100 * $starting}] [expr {100 * $utilization}] [expr {100 * $placed}] $figures]
}

# macros: orientation, spacing, halos, corridor, pin edges
set corridor_box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round($corridor_height * $dbu)}]]
set halo [expr {round($macro_halo * $dbu)}]
dict for {wrapper inst} $macros {
  set wanted [dict get $macro_orient $wrapper]
  set orient [$inst getOrient]
  if {$orient ne $wanted} {
    fail "$wrapper is $orient, not $wanted"
  } else {
    pass "$wrapper [[$inst getMaster] getName] $orient"
  }
  if {[overlaps [corners [$inst getBBox]] $corridor_box]} {
    fail "$wrapper reaches into the bus corridor"
  }
}
set names [dict keys $macros]
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    lassign [corners [[dict get $macros $first] getBBox]] ax0 ay0 ax1 ay1
    lassign [corners [[dict get $macros $second] getBBox]] bx0 by0 bx1 by1
    set gap [um [tcl::mathfunc::max [expr {$bx0 - $ax1}] [expr {$ax0 - $bx1}] [expr {$by0 - $ay1}] [expr {$ay0 - $by1}]]]
    if {$gap < $macro_spacing} {
      fail [format "%s and %s are %.2f um apart, under %.1f" $first $second $gap $macro_spacing]
    }
  }
}
pass "macros at least $macro_spacing um apart, none in the corridor"

# no standard cell inside a macro's halo, which only a legalized placement
# can show
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set legal 1
foreach inst [lrange $cells 0 999] {
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
    set legal 0
    break
  }
}
set intruders 0
set keepouts [lmap inst [dict values $macros] {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
foreach inst [expr {$legal ? $cells : {}}] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      if {$intruders < 10} {
        puts "  [$inst getName] inside a halo"
      }
      incr intruders
      break
    }
  }
}
if {!$legal} {
  fail "the cells are not legalized, so the halos cannot be judged: check the detailed placement"
} elseif {$intruders} {
  fail "$intruders cells inside the $macro_halo um halos"
} else {
  pass "no cell inside the $macro_halo um halos"
}

# macro pin edges face the core, never a die edge closer than the corridor
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set south 0
  set north 0
  foreach pin $pins {
    if {[lindex $pin 1] - [$box yMin] < [$box yMax] - [lindex $pin 1]} {
      incr south
    } else {
      incr north
    }
  }
  set edge [expr {$south >= $north ? "south" : "north"}]
  dict set macro_pin_edge $wrapper $edge
  set room [expr {$edge eq "south" ? [um [expr {[$box yMin] - [$die yMin]}]] : [um [expr {[$die yMax] - [$box yMax]}]]}]
  if {$room < $corridor_height} {
    fail [format "%s has its pins on its %s edge, %.1f um from the die edge" $wrapper $edge $room]
  } else {
    pass [format "%s pins face %s, %.1f um of core in front" $wrapper $edge $room]
  }
}

# bus stages in the corridor, stage 1 by the west pins, stage 2 at mid-width
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_top [lindex $corridor_box 3]
dict for {stage flops} [bus_stages] {
  set astray 0
  foreach pair $flops {
    set box [[lindex $pair 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set off_x [expr {$stage == 1 ? [um [expr {$x - [$die xMin]}]] > $bus_stage_width : [um [expr {abs($x - $middle)}]] > $bus_stage_width / 2.0}]
    if {$off_x || [$box yMax] > $corridor_top} {
      incr astray
    }
  }
  set where [expr {$stage == 1 ? "within $bus_stage_width um of the west edge" : "within [expr {$bus_stage_width / 2.0}] um of mid-width"}]
  if {$astray} {
    fail "$astray flops of bus stage $stage lie outside the corridor $where"
  } else {
    pass "bus stage $stage: [llength $flops] flops in the corridor $where"
  }
}

# supply wires: none on TopMetal2, no Metal5 strap over the corridor. The
# small Metal5 pads of the via stacks under the TopMetal1 straps are no
# straps and are passed over.
set chip_shapes 0
set corridor_straps 0
set stray_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      if {$name in $chip_layers} {
        incr chip_shapes
      }
      if {$name ni $supply_layers && [$wire getWireShapeType] eq "STRIPE"} {
        incr stray_shapes
      }
      set length [um [expr {max([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin])}]]
      if {$name eq "Metal5" && $length > 10.0 && [overlaps [corners $wire] $corridor_box]} {
        incr corridor_straps
      }
    }
  }
}
if {$chip_shapes} {
  fail "$chip_shapes supply shapes on [join $chip_layers]"
} else {
  pass "nothing on [join $chip_layers]"
}
if {$stray_shapes} {
  fail "$stray_shapes supply straps off [join $supply_layers]"
} else {
  pass "supply straps only on [join $supply_layers]"
}
if {$corridor_straps} {
  fail "$corridor_straps Metal5 supply shapes over the bus corridor"
} else {
  pass "no Metal5 strap over the bus corridor"
}

# pins: edge by interface, layer within the pin layers
set wrong_edge 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} {
    fail "$name has no pin"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
      incr wrong_layer
      puts "  $name on $layer"
    }
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$edge ne $wanted} {
      incr wrong_edge
      if {$wrong_edge <= 10} {
        puts "  $name on the $edge edge, wanted $wanted"
      }
    }
  }
}
if {$wrong_edge} {
  fail "$wrong_edge pins on the wrong edge"
} else {
  pass "every pin on its interface's edge"
}
if {$wrong_layer} {
  fail "$wrong_layer pins off [join $pin_layers]"
} else {
  pass "every pin on [join $pin_layers]"
}

# routing layers of the flow and of any signal wire
set signal_top [lindex $signal_layers end]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  fail "the flow routes signals up to $max_routing_layer"
} else {
  pass "the flow routes signals on $min_routing_layer to $max_routing_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wire shapes above $signal_top"
} else {
  pass "no signal wire above $signal_top"
}

# scan chains: trace each from scan_in to scan_out
set root_domain $clock_roots
proc domain_of {inst} {
  global root_domain
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver [$driver getInst]
    if {[dict exists $root_domain [$driver getName]]} {
      return [dict get $root_domain [$driver getName]]
    }
    set net "NULL"
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
  }
  return ""
}

set expected {}
foreach {domain count} $scan_domains {
  lappend expected {*}[lrepeat $count $domain]
}
if {[llength $expected] != $scan_chains} {
  fail "the chain table gives [llength $expected] chains, not $scan_chains"
}
set in_chain {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set domains {}
  while {$net ne "NULL" && $net ne [$scan_out getNet]} {
    set next ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          fail "chain $index forks at [$net getName]"
        }
        set next [$pin getInst]
      }
    }
    if {$next eq "" || [dict exists $in_chain [$next getName]]} {
      break
    }
    lappend flops $next
    dict set in_chain [$next getName] $index
    dict set domains [domain_of $next] 1
    set net [[$next findITerm Q] getNet]
  }
  if {$net eq "NULL" || [$scan_out getNet] ne $net} {
    fail "chain $index does not reach scan_out\[$index\]"
    continue
  }
  set domain [dict keys $domains]
  if {[llength $domain] != 1 || $domain ne [lindex $expected $index]} {
    fail "chain $index runs on [join $domain {, }], the table gives [lindex $expected $index]"
  }
  if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    fail "chain $index ends on the first stage [[lindex $flops end] getName]"
  }
  dict lappend lengths [lindex $expected $index] [llength $flops]
  puts [format "check_floorplan:      chain %2d %-8s %5d flops" $index $domain [llength $flops]]
}

# every scan flop on a chain, whatever its drive strength
set scan_flops [lmap inst $cells {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set inst
}]
set missing [lmap inst $scan_flops {
  if {[dict exists $in_chain [$inst getName]]} continue
  $inst getName
}]
if {[llength $missing]} {
  fail "[llength $missing] of [llength $scan_flops] scan flops are on no chain: [lrange $missing 0 4]"
} else {
  pass "[llength $scan_flops] scan flops on $scan_chains chains"
}

# lengths: equal within a domain, the longest near the least it can be
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "the $domain chains range from [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
  }
}
if {[dict size $lengths]} {
  set sizes [dict map {domain counts} $lengths {tcl::mathop::+ {*}$counts}]
  set best [dict map {domain size} $sizes {expr {1}}]
  for {set given [dict size $best]} {$given < $scan_chains} {incr given} {
    set widest [lindex [lsort -real -decreasing -index 1 [lmap {domain size} $sizes {list $domain [expr {double($size) / [dict get $best $domain]}]}]] 0 0]
    dict incr best $widest
  }
  set least [tcl::mathfunc::max {*}[lmap {domain size} $sizes {expr {int(ceil(double($size) / [dict get $best $domain]))}}]]
  set longest [tcl::mathfunc::max {*}[concat {*}[dict values $lengths]]]
  if {$longest > (1.0 + $chain_spread) * $least} {
    fail "the longest chain has $longest flops, where $least can be reached with $best"
  } else {
    pass "longest chain $longest flops, the least possible $least"
  }
}

# lanes: each band free of macros, with its bank's pin edge on it
set bands [lane_bands]
dict for {lane band} $bands {
  lassign $band x0 y0 x1 y1
  set bank_name [lindex $lane_banks $lane]
  set bank [dict get $macros $bank_name]
  set box [$bank getBBox]
  set blocked {}
  dict for {wrapper inst} $macros {
    if {[overlaps [corners [$inst getBBox]] $band]} {
      lappend blocked $wrapper
    }
  }
  set edge [dict get $macro_pin_edge $bank_name]
  set face [expr {$edge eq "south" ? [$box yMin] - $halo : [$box yMax] + $halo}]
  set side [expr {$edge eq "south" ? $y1 : $y0}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[llength $blocked]} {
    fail "lane $lane's band holds [join $blocked {, }]"
  } elseif {abs($face - $side) > $row || [$box xMin] < $x0 || [$box xMax] > $x1} {
    fail [format "%s's pins face %s, not lane %d's band (%.1f to %.1f um by %.1f to %.1f um)" \
      $bank_name $edge $lane [um $x0] [um $x1] [um $y0] [um $y1]]
  } else {
    pass [format "lane %d: band %.1f to %.1f um by %.1f to %.1f um, %s's pins face it from the %s" \
      $lane [um $x0] [um $x1] [um $y0] [um $y1] $bank_name [expr {$edge eq "south" ? "north" : "south"}]]
  }
}

# lane cells outside their own lane's band
# Reported against their aims, not judged: the placer keeps no region here
# (its regions are charged the block's whole fixed area and diverge), and
# the figures stand in the pending list.
set members [lane_members]
set astray [lanes_astray $members $bands]
set share [expr {double([tcl::mathop::+ {*}[dict values $astray]]) / [dict size $members]}]
puts [format "check_floorplan: note %d of %d lane cells outside their lane's band (lane 0: %d, lane 1: %d, lane 2: %d), %.1f%% against an aim of %.1f%%" \
  [tcl::mathop::+ {*}[dict values $astray]] [dict size $members] {*}[dict values $astray] \
  [expr {100 * $share}] [expr {100 * $lane_astray_aim}]]

# lane cells with a macro between them and their bank's pin edge
set behind 0
dict for {inst lane} $members {
  lassign [$inst getLocation] x y
  set bank_name [lindex $lane_banks $lane]
  set box [[dict get $macros $bank_name] getBBox]
  set edge_y [expr {[dict get $macro_pin_edge $bank_name] eq "south" ? [$box yMin] : [$box yMax]}]
  set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
  set path [list [expr {min($x, $near_x)}] [expr {min($y, $edge_y)}] [expr {max($x, $near_x)}] [expr {max($y, $edge_y)}]]
  dict for {wrapper other} $macros {
    if {$wrapper ne $bank_name && [overlaps [corners [$other getBBox]] $path]} {
      incr behind
      break
    }
  }
}
set share [expr {double($behind) / [dict size $members]}]
puts [format "check_floorplan: note %d of %d lane cells have a macro between them and their bank's pins, %.1f%% against an aim of %.1f%%" \
  $behind [dict size $members] [expr {100 * $share}] [expr {100 * $lane_behind_aim}]]

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
