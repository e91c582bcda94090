# Floorplan procedures

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Standard-cell and macro area in um2. Flops that the scan stage swaps are
# counted at the scan flop's area, so the outline already holds them.
proc design_area {} {
  global scan_flop
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[scan_candidate $inst]} {
      set cells [expr {$cells + $scan_area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Signal tracks on the cells' grid
proc make_signal_tracks {} {
  global site_width track_pitch_y
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The SRAM instances by wrapper name, found by their masters
proc find_sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      dict set found [lindex [split [$inst getName] .] 0] $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macro places in core coordinates, {wrapper {x y orientation}}, from the
# region plan. The capture strip and the buffer pair scale from the west
# with the core width, and the lane stack keeps the width that its bank and
# halo need at the east edge. The spine takes what is left.
proc plan_macros {macros core_width core_height} {
  global plan_width corridor_height capture_strip buffer_pair buffer_channel lane_stack
  global macro_halo macro_spacing macro_orient
  set scale [expr {$core_width / $plan_width}]
  lassign [macro_size [dict get $macros u_pre]] pre_width pre_height
  lassign [macro_size [dict get $macros u_buf0]] buf_width buf_height
  lassign [macro_size [dict get $macros u_bank0]] bank_width bank_height
  lassign [macro_size [dict get $macros u_rpt]] rpt_width rpt_height

  # region edges
  set capture_east [expr {max($scale * [lindex $capture_strip 1], $pre_width + 2.0 * $macro_halo)}]
  set buffer_west [expr {max($scale * [lindex $buffer_pair 0], $capture_east + $macro_spacing)}]
  set lane_width [expr {max($scale * ([lindex $lane_stack 1] - [lindex $lane_stack 0]), $bank_width + 2.0 * $macro_halo)}]
  set lane_west [expr {$core_width - $lane_width}]
  set spine [expr {$lane_west - $buffer_west - $buf_width}]
  if {$spine < $macro_spacing} {
    error "the compute spine is $spine um wide, so the core is too narrow for the buffer pair and the lane stack"
  }

  # capture strip, preamble store at its north end
  set top [expr {$core_height - $macro_halo}]
  dict set places u_pre [list [expr {($capture_east - $pre_width) / 2.0}] [expr {$top - $pre_height}]]

  # buffer pair over the corridor, channel between
  set buf0_y [expr {$corridor_height + $macro_halo}]
  dict set places u_buf0 [list $buffer_west $buf0_y]
  dict set places u_buf1 [list $buffer_west [expr {$buf0_y + $buf_height + $buffer_channel}]]

  # lane stack, each bank at the top of its slot over its lane's rows
  set slot [expr {($top - $corridor_height) / 3.0}]
  set bank_x [expr {$lane_west + ($lane_width - $bank_width) / 2.0}]
  foreach lane {0 1 2} {
    dict set places u_bank$lane [list $bank_x [expr {$corridor_height + ($lane + 1) * $slot - $bank_height}]]
  }

  # host strip, report buffer at its west end
  dict set places u_rpt [list $buffer_west [expr {$top - $rpt_height}]]

  set plan {}
  dict for {wrapper place} $places {
    dict set plan $wrapper [list {*}$place [dict get $macro_orient $wrapper]]
  }
  return $plan
}

# Place every SRAM on the row and site grid and confirm the spacing
proc place_sram_macros {core_width core_height} {
  global site_width row_height macro_spacing macro_halo
  set macros [find_sram_macros]
  if {[lsort [dict keys $macros]] ne {u_bank0 u_bank1 u_bank2 u_buf0 u_buf1 u_pre u_rpt}} {
    error "expected the seven SRAM wrappers, found [dict keys $macros]"
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  set boxes {}
  dict for {wrapper place} [plan_macros $macros $core_width $core_height] {
    lassign $place x y orientation
    set inst [dict get $macros $wrapper]
    set x [expr {$core_x + [snap $x $site_width]}]
    set y [expr {$core_y + [snap $y $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lassign [macro_size $inst] width height
    dict set boxes $wrapper [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "macro %-8s %-32s %8.2f %8.2f %s" $wrapper [[$inst getMaster] getName] $x $y $orientation]
  }

  # keep cells out of the halos during global placement too
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }

  # spacing between every pair
  set names [dict keys $boxes]
  foreach first $names {
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
      if {$gap < $macro_spacing} {
        error "$first and $second are $gap um apart"
      }
    }
  }
}

# x of the clk_cmp pin in um of die coordinates: the centroid of the
# compute core's registers, each lane's at the middle of the lane stack and
# the rest at the middle of the compute area between the buffer pair's west
# end and the lane stack
proc clk_cmp_pin_x {buffer_west lane_west core_x1} {
  set lanes 0
  set others 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match u_cmp.* [$inst getName]]} continue
    if {[lane_of [$inst getName]] ne ""} {
      incr lanes
    } else {
      incr others
    }
  }
  set lane_x [expr {($lane_west + $core_x1) / 2.0}]
  set other_x [expr {($buffer_west + $lane_west) / 2.0}]
  set x [expr {($lanes * $lane_x + $others * $other_x) / double($lanes + $others)}]
  puts [format "clk_cmp pin: %d lane and %d other registers, centroid at x %.1f um" $lanes $others $x]
  return $x
}

# Pins of one group spread evenly over a stretch of an edge, on the tracks
# of the edge's layer. Positions run along the edge in um of die coordinates.
proc place_pin_group {ports edge from to} {
  global edge_layer site_width track_pitch_y pin_width pin_depth
  set layer [dict get $edge_layer $edge]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set pitch [expr {$edge in {west east} ? $track_pitch_y : $site_width}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  if {$count > 1 && $step < 2.0 * $pitch} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [snap [expr {$from + $index * $step}] $pitch]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2.0}] $along]; set size [list $pin_depth $pin_width] }
      east  { set location [list [expr {$die_x1 - $pin_depth / 2.0}] $along]; set size [list $pin_depth $pin_width] }
      south { set location [list $along [expr {$pin_depth / 2.0}]]; set size [list $pin_width $pin_depth] }
      north { set location [list $along [expr {$die_y1 - $pin_depth / 2.0}]]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Bit names of a port bus, lowest bit first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Bus pipeline stages, found by their ports through any buffers: stage 1
# loads bus_in and stage 2 drives bus_out, each as {bit flop} pairs
proc bus_stages {} {
  set block [ord::get_db_block]
  set stages {1 {} 2 {}}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^bus_(in|out)\[(\d+)\]$} [$bterm getName] -> way bit]} continue
    if {$way eq "in"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {[[$pin getMTerm] getName] eq "D"} {
            dict lappend stages 1 [list $bit $inst]
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
            lappend nets [[$inst findITerm X] getNet]
          }
        }
      }
    } else {
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "Q"} {
          dict lappend stages 2 [list $bit $inst]
          break
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  dict for {stage flops} $stages {
    if {[llength $flops] != 97} {
      error "found [llength $flops] flops of bus stage $stage, not 97"
    }
  }
  return $stages
}

# Place the bus stages in the corridor in columns of rows on the site grid,
# bit 0 lowest: stage 1 next to the west pins and stage 2 at mid-width,
# where the clk_cap tree ends. They stay fixed while the rest is placed
# around them.
proc place_bus_stages {status} {
  global corridor_height bus_stage_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set rows [expr {int($corridor_height * [[ord::get_db_tech] getDbUnitsPerMicron] / $row_height) - 1}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  dict for {stage flops} [bus_stages] {
    set flops [lsort -integer -index 0 $flops]
    set width [[[lindex $flops 0 1] getMaster] getWidth]
    set columns [expr {([llength $flops] + $rows - 1) / $rows}]
    set site [$row getWidth]
    set west [expr {$stage == 1 ? [$core xMin] : [$core xMin] + ($middle - $columns * $width / 2 - [$core xMin]) / $site * $site}]
    set index 0
    foreach pair $flops {
      set flop [lindex $pair 1]
      set x [expr {$west + ($index / $rows) * $width}]
      set y [expr {[$core yMin] + ($index % $rows) * $row_height}]
      $flop setLocation $x $y
      $flop setPlacementStatus $status
      incr index
    }
    puts [format "bus stage %d: %d flops in %d columns from x %.1f um" $stage [llength $flops] $columns \
      [expr {$west / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  }
}

# Place each clock controller's cells at its clock pin, as the floorplan
# requires ("each fast tree is built from its controller at the pin"): the
# clock gate and the mux first, then the controller's flops, packed into the
# free row segments nearest the pin. Each segment takes one run of cells of
# at most controller_run um, centred on the pin where the segment allows.
# The cells stay fixed while the rest is placed around them.
proc place_clock_controllers {status} {
  global controller_pins controller_run
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set run_limit [expr {round($controller_run * $dbu)}]
  dict for {prefix port} $controller_pins {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no clock pin $port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # the controller's own cells, gate and mux first
    set first {}
    set rest {}
    foreach inst [$block getInsts] {
      if {![string match "$prefix.*" [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master]} continue
      if {[string match *slgcp* $master] || [string match *mux2* $master]} {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
    if {[llength $first] != 2} {
      error "$prefix: expected a clock gate and a mux, found [llength $first] cells"
    }
    set cells [concat [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $first] \
      [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rest]]

    # split them into runs
    set runs {}
    set run {}
    set width 0
    foreach inst $cells {
      set w [[$inst getMaster] getWidth]
      if {$width + $w > $run_limit && [llength $run]} {
        lappend runs [list $width $run]
        set run {}
        set width 0
      }
      lappend run $inst
      incr width $w
    }
    lappend runs [list $width $run]

    # free row segments, nearest first for each run
    set used {}
    foreach pair $runs {
      lassign $pair width run
      set best {}
      foreach row [$block getRows] {
        if {[lsearch -exact $used $row] >= 0} continue
        set rbox [$row getBBox]
        if {[$rbox xMax] - [$rbox xMin] < $width} continue
        set site [[$row getSite] getWidth]
        set x [expr {$px - $width / 2}]
        set x [expr {max([$rbox xMin], min($x, [$rbox xMax] - $width))}]
        set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]
        set cy [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
        set distance [expr {abs($x + $width / 2 - $px) + abs($cy - $py)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $x [$rbox yMin] [$row getOrient]]
        }
      }
      if {![llength $best]} {
        error "$prefix: no free row for [llength $run] cells"
      }
      lassign $best distance row x y orient
      lappend used $row
      foreach inst $run {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr x [[$inst getMaster] getWidth]
      }
      puts [format "clock controller %s: %d cells at %.2f %.2f um, %.1f um from %s" $prefix [llength $run] \
        [expr {double([lindex [[lindex $run 0] getLocation] 0]) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($distance) / $dbu}] $port]
    }
  }
}

# Lanes and their bands of rows
# The SRAM strips block Metal1 to Metal4 and Metal5 runs east-west, so no
# signal crosses a bank north-south: a net between cells on both sides of
# one detours round its end. A lane holds its mac_lane and its operand
# stores in the compute core (g_operand). Its registers keep their names,
# its gates do not, so a gate joins a lane when every named cell that it
# meets over short nets is in that lane and nothing else named is, repeated
# until no gate joins.
proc lane_of {name} {
  if {[regexp {^u_cmp\.g_(lane|operand)\\?\[(\d+)\\?\]\.} $name -> unit lane]} {
    return $lane
  }
  return ""
}

# {inst lane} for the cells of each lane
proc lane_members {} {
  set block [ord::get_db_block]
  set member {}
  set open {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set lane [lane_of [$inst getName]]
    if {$lane ne ""} {
      dict set member $inst $lane
    } elseif {[regexp {^_\d+_$} [$inst getName]]} {
      lappend open $inst
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    set joined 0
    set still {}
    foreach inst $open {
      set lanes {}
      set other 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach peer $pins {
          set cell [$peer getInst]
          if {$cell eq $inst} continue
          if {[dict exists $member $cell]} {
            dict set lanes [dict get $member $cell] 1
          } elseif {![regexp {^_\d+_$} [$cell getName]]} {
            set other 1
          }
        }
      }
      if {!$other && [dict size $lanes] == 1} {
        dict set member $inst [lindex [dict keys $lanes] 0]
        incr joined
      } else {
        lappend still $inst
      }
    }
    set open $still
    if {!$joined} break
  }
  return $member
}

# {lane {x0 y0 x1 y1}} in dbu: from the strip below (or the corridor) to
# the lane's bank, across the lane stack
proc lane_bands {} {
  global corridor_height macro_halo lane_banks
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros [find_sram_macros]
  set halo [expr {round($macro_halo * $dbu)}]
  set x_east [$core xMax]
  set bands {}
  for {set lane 0} {$lane < 3} {incr lane} {
    set bank [[dict get $macros [lindex $lane_banks $lane]] getBBox]
    set x_west [expr {[$bank xMin] - ($x_east - [$bank xMax])}]
    if {$lane == 0} {
      set y_south [expr {[$core yMin] + round($corridor_height * $dbu)}]
    } else {
      set y_south [expr {[[[dict get $macros [lindex $lane_banks [expr {$lane - 1}]]] getBBox] yMax] + $halo}]
    }
    dict set bands $lane [list $x_west $y_south $x_east [expr {[$bank yMin] - $halo}]]
  }
  return $bands
}

# Cells of each lane outside its band: {lane count}
proc lanes_astray {members bands} {
  set astray {0 0 1 0 2 0}
  dict for {inst lane} $members {
    lassign [$inst getLocation] x y
    lassign [dict get $bands $lane] x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      dict incr astray $lane
    }
  }
  return $astray
}
