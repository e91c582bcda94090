# Reset trees

# Loads of a net and of the buffers below it, and those buffers
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach pin [$next getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $pin
      }
    }
  }
  return [list $loads $buffers]
}

# The net of a reset synchronizer's output: of the nets up to three cells
# after the instance's own, the one that reaches the most loads through
# buffers. The test-mode bypass after the synchronizer's flop is named
# outside the instance by synthesis.
proc reset_net {instance} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string first "$instance." [[$driver getInst] getName]] == 0} {
      lappend nets $net
    }
  }
  set candidates $nets
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
    lappend candidates {*}$nets
  }
  set best NULL
  set most 0
  foreach net [lsort -unique $candidates] {
    set loads [llength [lindex [buffered_loads $net] 0]]
    if {$loads > $most} {
      set most $loads
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "no net is driven from inside $instance"
  }
  return $best
}

# Net that feeds a reset buffer at x1 y1 from a driver at x0 y0: the input
# net itself, or the last net of repeaters spread evenly along an L whose
# legs are at most reset_span um
proc reset_feed {input x0 y0 x1 y1 name} {
  global reset_span reset_repeater
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set legs [expr {int(ceil(double($length) / ($reset_span * $dbu)))}]
  set net $input
  for {set leg 1} {$leg < $legs} {incr leg} {
    set along [expr {$length * $leg / $legs}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run)}]
    }
    set next [odb::dbNet_create [ord::get_db_block] ${name}_hop$leg]
    reset_buffer $reset_repeater ${name}_rep$leg $x $y $net $next
    set net $next
  }
  return $net
}

proc reset_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create reset buffer $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# One level of a reset tree below a driver at x y on net input: the sinks
# are split into at most reset_fanout parts, each behind a buffer at its
# centroid, until a part fits on one buffer. Returns the buffers added.
proc reset_level {input x y sinks name level} {
  global reset_fanout reset_buffers
  if {[llength $sinks] <= $reset_fanout} {
    foreach sink $sinks {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $input
    }
    return 0
  }
  set count [expr {min($reset_fanout, int(ceil(double([llength $sinks]) / $reset_fanout)))}]
  set master [lindex $reset_buffers [expr {min($level, [llength $reset_buffers] - 1)}]]
  set added 0
  set index 0
  foreach part [bisect_sinks $sinks $count] {
    lassign [sink_centroid $part] part_x part_y
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$index]
    set feed [reset_feed $input $x $y $part_x $part_y ${name}_$index]
    reset_buffer $master ${name}_buf$index $part_x $part_y $feed $net
    incr added [expr {1 + [reset_level $net $part_x $part_y $part ${name}_$index [expr {$level + 1}]]}]
    incr index
  }
  return $added
}

# Replace the buffering of a reset synchronizer's output with a tree
proc build_reset_tree {instance} {
  global reset_buffers
  set net [reset_net $instance]
  set name [$net getName]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y

  # take out the buffers that placement put on the net
  lassign [buffered_loads $net] loads buffers
  foreach pin $loads {
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
  }
  set outputs [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    if {$output ne "NULL" && $output ne $net && [$output getITermCount] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set sinks {}
  foreach pin $loads {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [[$pin getInst] getLocation] pin_x pin_y
    }
    lappend sinks [list $pin $pin_x $pin_y]
  }

  # drive the tree from a root buffer beside the synchronizer's output
  set root [odb::dbNet_create [ord::get_db_block] ${instance}_reset]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  reset_buffer [lindex $reset_buffers 0] ${instance}_reset_root $x $y $net $root
  set added [expr {1 + [reset_level $root $x $y $sinks ${instance}_reset 1]}]

  # connect the new buffers' supplies, then keep the tree from the repairs
  # A dont_touch instance takes no new connection, global_connect's neither.
  global_connect
  $net setDoNotTouch 1
  foreach buffer [lindex [buffered_loads $net] 1] {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "reset: $name, [llength $sinks] loads on a tree of $added buffers in place of [llength $buffers]"
}
