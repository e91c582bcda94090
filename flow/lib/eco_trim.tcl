# Trimming of the routed clock balancing

# Take delay buffers out of groups that the routed balancing carried past
# its target. The balancing counts 0.13 ns a buffer, but a buffer in front
# of a tap that drives leaf buffers takes more: run W2's first ECO raised
# clk_cmp's groups from 2.043 to 2.542 ns to 2.454 to 2.650 ns against a
# target of 2.525 ns. The target is the latest mean of the groups that got
# no delay buffer. A group above it by more than tolerance loses its last
# delay buffer, one at a time, while that brings it nearer. Returns the
# number of buffers taken out.
proc trim_late_groups {clock groups tolerance} {
  set block [ord::get_db_block]
  set delayed {}
  set target 0
  for {set index 0} {$index < $groups} {incr index} {
    set late [lsort -dictionary [lmap inst [$block getInsts] {
      if {![string match ${clock}_late${index}_* [$inst getName]]} continue
      $inst getName
    }]]
    set tap [$block findInst ${clock}_tap$index]
    if {$tap eq "NULL"} continue
    if {[llength $late]} {
      dict set delayed $index $late
    } else {
      set target [expr {max($target, [mean_below $tap])}]
    }
  }
  set removed 0
  dict for {index late} $delayed {
    set tap [$block findInst ${clock}_tap$index]
    set mean [mean_below $tap]
    while {[llength $late] && $mean > $target + $tolerance} {
      set name [lindex $late end]
      set inst [$block findInst $name]
      set shed [expr {[late_arrival [pin_of $inst X]] - [late_arrival [pin_of $inst A]]}]
      if {$shed >= 2 * ($mean - $target)} break
      remove_clock_buffers [list $name]
      set late [lrange $late 0 end-1]
      incr removed
      set before $mean
      set mean [mean_below $tap]
      puts [format "eco: %s group %d %.3f ns after taking out %s, was %.3f" $clock $index $mean $name $before]
    }
  }
  puts [format "eco: %s target %.3f ns for the delayed groups, %d delay buffers taken out" $clock $target $removed]
  return $removed
}
