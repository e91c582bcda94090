# Sink cuts

# Split sinks into count groups of about equal size, cutting each set
# across its longer side. With a capacity, a group may hold up to that many
# sinks, and a cut moves to the widest gap between sinks that this leaves
# room for, on either axis, where that gap is at least clock_cut_gap wide.
# Balanced cuts put sinks from both sides of an SRAM on one net: in probe
# X9c clk_cmp_group184_leafbuf0 drove bank_dout[31] below u_bank0 and lane
# 0's base_q[27] and base_q[28] above it, and its split copy reached
# bank_dout[31] at 160 ps against the clock-path slew limit of 150 ps.
proc bisect_sinks {sinks count {capacity 0}} {
  global clock_cut_gap
  if {$count <= 1} {
    return [list $sinks]
  }
  set total [llength $sinks]
  set first [expr {$count / 2}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set cut [expr {round(double($total) * $first / $count)}]

  # look for a wide gap within the room the capacity gives
  set best 0
  # Each group keeps an eighth of the capacity at least: a cut at the
  # widest gap put u_buf1's clock pin in a group of its own.
  set least_size [expr {max(1, $capacity / 8)}]
  if {$capacity > 0 && $capacity * $count >= $total && $least_size * $count <= $total} {
    set low [expr {max($first * $least_size, $total - ($count - $first) * $capacity)}]
    set high [expr {min($total - ($count - $first) * $least_size, $first * $capacity)}]
    set least [expr {round($clock_cut_gap * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach side {1 2} {
      set along [lsort -integer [lmap sink $sinks {lindex $sink $side}]]
      for {set index $low} {$index <= $high} {incr index} {
        set gap [expr {[lindex $along $index] - [lindex $along [expr {$index - 1}]]}]
        if {$gap >= $least && $gap > $best} {
          set best $gap
          set axis $side
          set cut $index
        }
      }
    }
  }
  set sorted [lsort -integer -index $axis $sinks]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first $capacity] \
    [bisect_sinks [lrange $sorted $cut end] [expr {$count - $first}] $capacity]]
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

# Half-perimeter of the box round a set of sinks
proc sink_spread {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Cut sinks into leaves of at most size each, taking more leaves, up to
# most, while the widest leaf spans more than clock_leaf_span. A leaf of
# run W2 whose eight sinks spanned 584 um, on both sides of a bank, had
# 231 fF after routing, and the routed ECO split it onto a copy 453 um off,
# which made bank_dout[36] clk_cmp's latest register (3.197 ns).
proc leaf_parts {sinks size most} {
  global clock_leaf_span
  set span [expr {round($clock_leaf_span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count [expr {int(ceil(double([llength $sinks]) / $size))}]
  set best {}
  for {} {$count <= max($most, 1) && $count <= [llength $sinks]} {incr count} {
    set parts [bisect_sinks $sinks $count $size]
    set widest [tcl::mathfunc::max {*}[lmap part $parts {sink_spread $part}]]
    if {![llength $best] || $widest < [lindex $best 0]} {
      set best [list $widest $parts]
    }
    if {$widest <= $span} break
  }
  return [lindex $best 1]
}
