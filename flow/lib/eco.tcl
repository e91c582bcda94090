# ECO procedures

# The pins that the timer reads over their slew or load limit
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

# Buffer every net that is still over a limit at its driver
# repair_design buffers along a net's placement tree, so a routed net that
# runs round an SRAM bank keeps its wire, and its driver often has no larger
# size in the kit (o21ai_1, xnor2_1 and xor2_1 come in one size). A buffer
# beside the driver takes the whole routed wire instead. Returns the number
# of buffers put in.
proc buffer_over_limit_drivers {buffer_cell prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets {}
  foreach name [limit_violators] {
    # ports are the chip's to drive and load
    if {[string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: violating pin $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[sta::is_clock [sta::find_pin $name]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set nets [$net getName] [list $net $driver]
  }
  return [buffer_at_drivers $nets $buffer_cell $prefix]
}

# Buffer each net that a failing setup path leaves from a pin that the
# timer reads slower than the transition in ns, beside its driver.
# The nets over half the slew limit are buffered above; in run D's third
# round the last endpoint, lane 2's sum_b[15] at -0.058 ns, came through an
# o21ai_1 that drove 0.064 pF at a 0.99 ns transition and an a221oi_1 that
# drove 0.057 pF of wire to one buffer at 1.16 ns, 1.9 ns of its 8.3 ns.
# Returns the number of buffers put in.
proc buffer_slow_path_nets {slew buffer_cell prefix} {
  # names first: the path objects do not outlive a timing query
  set names {}
  foreach end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: path pin $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
    if {[sta::is_clock $pin]} continue
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
      error "eco: no transition read at $name ('$value')"
    }
    if {$value <= $slew} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] [list $net $iterm]
  }
  return [buffer_at_drivers $nets $buffer_cell $prefix]
}

# Put buffers beside the drivers of the nets, a dictionary from each net's
# name to the net and its driving pin, and return their number.
proc buffer_at_drivers {nets buffer_cell prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # A buffer takes at most the fanout limit's number of loads. With more,
  # repair_design split the buffer's net with the kit's smallest buffer,
  # read on the placement: in run B, eco2's buf_1 fanout48721 drove its
  # routed net at a 1.73 ns transition, eco3 put a buf_8 at its driver, and
  # eco3's repair_design split that with a buf_1 (fanout49217) that then
  # drove 0.211 pF at 1.33 ns on the worst path. The loads are cut into
  # runs along the longer side of their box, each on a buffer of its own.
  global eco_buffer_fanout
  set count 0
  dict for {name pair} $nets {
    lassign $pair net driver
    set loads {}
    foreach pin [$net getITerms] {
      if {$pin eq $driver || [$pin isOutputSignal]} continue
      lassign [[$pin getInst] getLocation] lx ly
      lappend loads [list [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] $lx $ly]
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set runs [expr {([llength $loads] + $eco_buffer_fanout - 1) / $eco_buffer_fanout}]
    set size [expr {([llength $loads] + $runs - 1) / $runs}]
    lassign [[$driver getInst] getLocation] x y
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 0}]
      insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $name] -load_pins $run \
        -buffer_name $prefix$count -net_name ${prefix}net$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  return $count
}

# Open a stage for an ECO round with both corners in func mode on the
# built tree, and read the routed wires' parasitics
# The kit's extraction rules have one corner; each corner reads its copy
# with sign-off's capacitance scale (flow/lib/setup.tcl).
# The placement estimate goes in first, so that every net that the round
# changes is estimated from its pins' places. Without it the timer read a
# changed net with no wire at all (EST-0027): on P12 the repair claimed
# -0.165 ns where sign-off then read -0.790 ns. On P12's database the same
# repair read -0.382 ns with the estimate in place.
proc eco_open {stage spef} {
  global slow_corner fast_corner route_threads
  open_stage $stage [list $slow_corner $fast_corner]
  set_thread_count $route_threads
  set ::clock_tree_built 1
  read_mode func
  set_propagated_clock [all_clocks]
  scale_changed_net_rc
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
  puts "eco: before repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# The nets that a round changes are read from their placement, the rest
# from the extraction. The platform's placement wire values, scaled by
# eco_wire_scale, stand for the routes that the round's changes will get
# (flow/config_layout.tcl gives the reason for the scale). The shift-mode
# hold repair keeps the platform's values: a longer wire there would read
# hold slack high.
proc scale_changed_net_rc {} {
  global platform eco_wire_scale
  set in [open $platform/setRC.tcl]
  set text [read $in]
  close $in
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> res cap]} {
    error "eco: no signal wire values in $platform/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$res * $eco_wire_scale}] -capacitance [expr {$cap * $eco_wire_scale}]
  puts "eco: changed nets read at $eco_wire_scale times the placement wire values"
}

# Every cell's master and place, by cell name
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Legalize with the cells noted before held in place, so that only new and
# resized cells move. A legalization that moved unchanged cells rerouted
# their nets too: in P15's first round 8,635 nets, among them clk_cmp's
# branch nets, which then took antenna diodes past the fanout limit. If the
# held placement leaves no room, every cell may move.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalization with [llength $held] cells held failed ($message), so every cell may move"
    detailed_placement
  } else {
    puts "eco: legalized with [llength $held] cells held"
  }
  check_placement -verbose
}

# The pins of every signal and clock net, by net name
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap pin [$net getITerms] {
      string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Late arrival in ns of a pin, over the loaded corners
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "eco: no late arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock pins of the registers that a clock cell reaches through buffers,
# inverters and clock gates, as timer pins (tree_sinks, flow/lib/clock.tcl)
proc clock_sinks_below {inst {macros 0}} {
  set block [ord::get_db_block]
  set sinks {}
  foreach name [dict keys [tree_sinks [$inst getName] $macros]] {
    foreach pin [[$block findInst $name] getITerms] {
      if {![$pin isInputSignal]} continue
      set timer_pin [sta::find_pin $name/[[$pin getMTerm] getName]]
      if {[sta::is_clock $timer_pin]} {
        lappend sinks $timer_pin
      }
    }
  }
  return $sinks
}

# Mean late arrival in ns of the registers below a clock cell
proc mean_below {inst} {
  set sinks [clock_sinks_below $inst 1]
  if {![llength $sinks]} {
    error "eco: no register below [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}[lmap pin $sinks {late_arrival $pin}]] / [llength $sinks]}]
}

# The delay buffers between a trunk tap and its branch net, from the branch
# side, as put in by balance_trunk at the tree stage
proc tap_chain {tap} {
  global clock_delay_buffer
  set chain {}
  set inst $tap
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [$inst getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $clock_delay_buffer || ![string match *_delay* [$inst getName]]} break
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

proc pin_of {inst name} {
  return [sta::find_pin [$inst getName]/$name]
}

# Take buffers out of a clock chain on the database itself
# remove_buffers stopped inside the incremental route window (GRT-0703).
# Each buffer's output net is joined to its input net: its loads move to
# the input net, and the cell and its output net go.
proc remove_clock_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name not found"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "eco: $name is not connected"
    }
    set loads [lmap pin [$output getITerms] {
      if {[$pin getInst] eq $inst} continue
      set pin
    }]
    if {[llength [$output getBTerms]]} {
      error "eco: $name drives a port"
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        $pin disconnect
      }
    }
    foreach pin $loads {
      $pin disconnect
      $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Balance a trunk's groups on the routed extraction
# The tree stage balances the groups on the placement's estimate, which read
# the long branch nets light: in P14 the groups' latest registers came out
# from 2.445 to 3.187 ns at the slow corner on the extraction, against
# 2.285 to 2.486 ns on the estimate, and the worst setup path was mostly
# that skew. Each group's delay buffers lie beside its tap on short nets,
# and its first buffer is the branch net's load, so delay is taken out or
# put in on those short nets alone and the branch nets keep their
# extracted wires. Groups are balanced on their registers' mean arrival:
# on the latest, one late leaf (a group's sinks on both sides of a bank)
# set the whole group early, and on P14's database the setup path from
# a raised group into it then lost 0.37 ns. The target is the mean that
# every group can reach: for each group, its mean less all that it can
# shed. A group sheds the buffers after the first one, and with them its
# tap, the first buffer then driving the group's tree. Early groups then
# get delay buffers after their taps. Returns the number of buffers taken
# out and put in.
proc balance_trunk_routed {clock groups} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # The first buffer then drives the group's tree root in place of the
  # tap's input, a few tens of fF more: about 0.06 ns at the slow corner.
  set heavier 0.06

  # measure the groups and what each can shed
  set means {}
  set options {}
  set least {}
  for {set index 0} {$index < $groups} {incr index} {
    set tap [$block findInst ${clock}_tap$index]
    if {$tap eq "NULL"} {
      error "eco: ${clock}_tap$index not found"
    }
    set chain [tap_chain $tap]
    set late [mean_below $tap]
    dict set means $index $late
    set tap_in [late_arrival [pin_of $tap A]]
    # {shed cells-to-remove}: keep the first kept buffers and the tap
    set choice [list [list 0 {}]]
    # or none of them, the tap then the branch net's load in the first
    # buffer's place: a buffer of the tree stage's balancing, on an
    # estimate that read the long trunk nets light, cannot come out
    # otherwise. In probe X9c group 182 was the latest at 2.503 ns behind
    # such a buffer (0.352 ns at a 0.665 ns input slew), and every other
    # group was balanced up to it. The tap then takes the slow input
    # slew that the buffer took, which costs it about 0.1 ns.
    if {[llength $chain]} {
      set shed [expr {$tap_in - [late_arrival [pin_of [lindex $chain 0] A]] - 0.1}]
      if {$shed > 0} {
        lappend choice [list $shed [lmap inst $chain {$inst getName}]]
      }
    }
    for {set kept 1} {$kept < [llength $chain]} {incr kept} {
      set removed [lrange $chain $kept end]
      set shed [expr {$tap_in - [late_arrival [pin_of [lindex $removed 0] A]]}]
      lappend choice [list $shed [lmap inst $removed {$inst getName}]]
    }
    # A tap that drives leaf buffers of the trunk's own (build_leaves) keeps
    # its place: a delay buffer in its stead would drive the leaves.
    set tap_loads [llength [lmap pin [[[$tap findITerm X] getNet] getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]]
    if {[llength $chain] && $tap_loads == 1} {
      set first [lindex $chain 0]
      set shed [expr {[late_arrival [pin_of $tap X]] - [late_arrival [pin_of $first X]] - $heavier}]
      if {$shed > 0} {
        lappend choice [list $shed [lmap inst [concat [lrange $chain 1 end] [list $tap]] {$inst getName}]]
      }
    }
    dict set options $index $choice
    lappend least [expr {$late - [tcl::mathfunc::max {*}[lmap option $choice {lindex $option 0}]]}]
  }
  set target [tcl::mathfunc::max {*}$least]
  puts "eco: $clock mean arrival by group [join [lmap time [dict values $means] {format %.3f $time}] { }] ns"
  puts "eco: $clock least reachable by group [join [lmap time $least {format %.3f $time}] { }] ns"
  puts [format "eco: %s groups' mean arrivals %.3f to %.3f ns, target %.3f ns" $clock \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]

  # shed what lands each group nearest the target without passing it
  set removed {}
  dict for {index choice} $options {
    set late [dict get $means $index]
    set best {}
    foreach option $choice {
      lassign $option shed cells
      set after [expr {$late - $shed}]
      if {$after > $target + 0.005} continue
      if {![llength $best] || abs($after - $target) < abs([lindex $best 0] - $target)} {
        set best [list $after $cells]
      }
    }
    lappend removed {*}[lindex $best 1]
  }
  if {[llength $removed]} {
    foreach name $removed {
      if {[$block findInst $name] eq "NULL"} {
        error "eco: $name not found"
      }
    }
    remove_clock_buffers $removed
  }
  puts "eco: $clock [llength $removed] trunk buffers taken out"

  # delay the early groups after their taps
  # The step is a delay buffer's own delay on a short net, from the chains
  # that the tree stage built.
  set step 0.13
  set added 0
  for {set index 0} {$index < $groups} {incr index} {
    set tap [$block findInst ${clock}_tap$index]
    if {$tap eq "NULL"} {
      # the tap went, and the first delay buffer drives the group's tree
      set chain {}
      set root_pins {}
      foreach inst [$block getInsts] {
        if {[string match ${clock}_delay${index}_* [$inst getName]]} { lappend chain $inst }
      }
      if {[llength $chain] != 1} {
        error "eco: group $index of $clock lost its tap and has [llength $chain] delay buffers"
      }
      set driver [lindex $chain 0]
    } else {
      set driver $tap
    }
    set late [mean_below $driver]
    set count [expr {int(floor(($target - $late + $step / 2) / $step))}]
    lassign [$driver getLocation] x y
    # After a tap that drives one load, the group tree's first buffer
    # beside it, the delay buffers take the tap's output net. A tap that
    # drives its group's leaf buffers gets them in front of it, so that
    # each drives a short net: behind such a tap, probe X9b's first round
    # hung the leaves on sg13g2_buf_4 cells and its 1,081 delay buffers
    # took the groups' mean arrivals from 1.666 to 2.404 ns to 2.245 to
    # 2.662 ns, against a target of 2.390 ns.
    set ahead [expr {[llength [lmap pin [[[$driver findITerm X] getNet] getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]] > 1}]
    for {set round 0} {$round < $count} {incr round} {
      if {$ahead} {
        set net [[$driver findITerm A] getNet]
        set loads [list [pin_of $driver A]]
      } else {
        set net [[$driver findITerm X] getNet]
        set loads [lmap pin [$net getITerms] {
          if {[$pin isOutputSignal]} continue
          sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }]
      }
      insert_buffer -buffer_cell $clock_delay_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
        -buffer_name ${clock}_late${index}_$round -net_name ${clock}_late${index}_${round}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
  }
  puts "eco: $clock $added delay buffers put in after early taps"

  # measure again
  set after {}
  for {set index 0} {$index < $groups} {incr index} {
    set tap [$block findInst ${clock}_tap$index]
    if {$tap eq "NULL"} {
      foreach inst [$block getInsts] {
        if {[string match ${clock}_delay${index}_* [$inst getName]]} { set tap $inst }
      }
    }
    lappend after [mean_below $tap]
  }
  puts [format "eco: %s groups' mean arrivals after balancing %.3f to %.3f ns" $clock \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  puts "eco: $clock by group [join [lmap time $after {format %.3f $time}] { }] ns"
  return [list [llength $removed] $added]
}

# Hang each register that sits far from its clock driver, on a net of the
# tree that also drives buffers, on the nearest of those buffers' nets.
# In P14 bus_out[14]'s flop hung 750 um from its driver on such a net of
# clk_cap's tree, 30 um from five leaf buffers of the same net, and broke
# the clock-path slew limit. Returns the number of registers moved, or
# given a clock buffer of their own.
proc move_far_clock_sinks {far_um near_um} {
  global clock_far_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set near [expr {$near_um * $dbu}]
  set moved 0
  foreach driver [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} continue
    set output [$driver findITerm X]
    if {$output eq "NULL"} {
      set output [$driver findITerm Y]
    }
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$driver getName]/[[$output getMTerm] getName]]]} continue
    set buffers {}
    set registers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      # only a buffer's net can take a register: an inverter's carries the
      # inverted clock (run A stopped here reading an inverter's pin X)
      # A clock gate is a node of the tree, placed beside its driver.
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend buffers $load
      } elseif {[[$load getMaster] isSequential] && ![regexp {^sg13g2_s?lgcp} [[$load getMaster] getName]]} {
        lappend registers $pin
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach pin $registers {
      lassign [[$pin getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
      set best {}
      foreach buffer $buffers {
        # a buffer's net keeps to the kit's fanout limit of 8 (P15 hung
        # bus_out[14] on a leaf with eight loads already)
        set out [[$buffer findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] > 8} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $buffer]
        }
      }
      # With no buffer with room near it, the register gets a buffer of its
      # own beside it: run B's bus_out[14] hung on clk_cap's level-5 net 760
      # um from its driver, every leaf near it had eight loads, and sign-off
      # read 165.79 ps at its clock pin at the typical corner, against 150.
      # An SRAM keeps its place in the tree.
      if {![llength $best] || [lindex $best 0] > $near} {
        if {[[[$pin getInst] getMaster] isBlock]} continue
        set name [[$pin getInst] getName]
        insert_buffer -buffer_cell $clock_far_buffer \
          -net [sta::find_net [$net getName]] -load_pins [list [sta::find_pin $name/[[$pin getMTerm] getName]]] \
          -buffer_name eco_clock_far$moved -net_name eco_clock_far_net$moved \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts [format "eco: %s on %s (%.0f um) given a clock buffer of its own" $name [$driver getName] \
          [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
        incr moved
        continue
      }
      lassign $best distance buffer
      set target [[$buffer findITerm X] getNet]
      if {$target eq "NULL"} continue
      $pin disconnect
      $pin connect $target
      puts [format "eco: %s moved from %s (%.0f um) to %s (%.0f um)" [[$pin getInst] getName] [$driver getName] \
        [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] [$buffer getName] [expr {double($distance) / $dbu}]]
      incr moved
    }
  }
  return $moved
}

# Repair slew, load, setup and hold on the routed design, and legalize
# against the cells noted before. The new buffers' names start with the
# prefix.
proc eco_repair {prefix before} {
  global eco_drive_buffer eco_slew_margin eco_cap_margin setup_margin hold_margin

  # buffer the slow routed nets at their drivers
  # Once the repair below changes a net, the timer reads it from the
  # placement alone, so a net that runs round a bank looks short again
  # after its load is sized. In P13 an xnor2_1 drove 0.18 pF round an SRAM
  # bank at a 2.2 ns transition, 1.7 ns of the worst path, and the repair
  # left it. Every net over half the slew limit on the extraction is
  # therefore buffered beside its driver first.
  set drive_slew 1.25
  set_max_transition $drive_slew [current_design]
  puts "eco: [buffer_over_limit_drivers $eco_drive_buffer ${prefix}_slow] nets over $drive_slew ns buffered at their drivers"
  set_max_transition 100 [current_design]
  # From the second round on, a driver on a failing setup path that the
  # timer reads slower than this gets such a buffer too. Run D's last
  # endpoint before its third round took 1.9 ns in two gates that drove
  # 0.06 pF at 0.99 and 1.16 ns. The first round, with its 639 slow-net
  # buffers, is left as it was: probe X8a, which buffered such nets in
  # every round (17 in the first), read the same sign-off slack as X8c,
  # which does not (+0.032 and +0.029 ns), and X8c is the probe whose whole
  # sign-off ran (record "Useful skew and slow path nets in the ECO").
  set path_slew 0.8
  if {$prefix ne "eco"} {
    puts "eco: [buffer_slow_path_nets $path_slew $eco_drive_buffer ${prefix}_path] nets on failing paths over $path_slew ns buffered at their drivers"
  }

  # repair slew and load, then setup and hold, and legalize
  # The routes that the ECO itself changes move loads again, and P12's
  # sign-off found 24 pins over the load limit after a repair without
  # margin, the worst setup path starting at a flop that drove 0.32 pF at a
  # 1.0 ns transition. The repair keeps the global route's margins.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  report_check_types -max_slew -max_capacitance -max_fanout
  # What repair_design leaves over a limit gets a buffer beside its driver.
  # In P12 it left _142373_ (o21ai_1, no larger size in the kit) driving
  # one load through 0.31 pF of routed wire at a 4.2 ns transition.
  puts "eco: [buffer_over_limit_drivers $eco_drive_buffer ${prefix}_drive] nets buffered at their drivers"
  report_check_types -max_slew -max_capacitance -max_fanout
  # Buffer removal crashed the setup repair on a routed design (signal 11
  # in UnbufferMove), and its rebuffering strings chains of buffers, so it
  # only sizes, swaps, clones and splits.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  legalize_changed $before
  puts "eco: after repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Unroute every net of a new, resized or moved cell, or of a cell named in
# the changed dictionary, and every net whose pins changed, against the
# cells and pins noted before the ECO; then route them again inside the
# incremental route window and repair antennas. Reports go under the name.
proc eco_reroute {before net_pins_before changed name} {
  global reports
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $changed $cell] && [dict exists $before $cell] \
        && [dict get $before $cell] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # a net whose pins changed, as where a trunk buffer went or a register
  # moved to another clock net
  dict for {net_name pins} [net_pins] {
    if {![dict exists $net_pins_before $net_name] || [dict get $net_pins_before $net_name] ne $pins} {
      dict set touched $net_name [$block findNet $net_name]
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  # route them again
  global_route -end_incremental
  detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

  # protect the gates that the routed wires left open to antennas
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  }
  global_connect
  check_antennas -report_file $reports/${name}_antennas.rpt
}

# Open a stage in shift mode with both corners on the routed wires'
# parasitics, and repair hold inside an incremental route window, which is
# left open for the caller to end. The ECO rounds repair in func mode, and
# P10 then missed hold in shift mode alone (-0.160 ns at scan_out, -0.109
# ns at u_pre's SRAM inputs). Returns the cells and net pins noted before
# the repair.
proc shift_hold_repair {stage spef} {
  global slow_corner fast_corner min_routing_layer max_routing_layer clock_layers layer_adjustments \
    shift_hold_margin
  open_stage $stage [list $slow_corner $fast_corner]
  set ::clock_tree_built 1
  read_mode shift
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
  set before [cell_places]
  set net_pins_before [net_pins]
  puts "shift hold: before repair"
  report_worst_slack -min -digits 3

  # A change made outside a window takes the wires and guides of some of
  # its nets, and no later window routes them again: P11 left 184 nets
  # open that way. The window's end routes them afresh and stores their
  # guides.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 2
  legalize_changed $before
  puts "shift hold: after repair"
  report_worst_slack -min -digits 3
  return [list $before $net_pins_before]
}

# A pin's slack in ns on the loaded corners, or a large number where no
# path is timed through it
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || $value > 1e6} {
    return 1e6
  }
  return $value
}

# Delay the clock of each leaf net whose registers miss setup where the
# paths from those registers have slack to give (useful skew)
# In P15 the worst setup paths ended at the top bits of 40-bit additions
# (gd_n_i, acc0_q, base_q), whose carry chains the kit's cells cannot
# make faster, while the paths that start at those registers had slack.
# A leaf that drives registers alone gets delay buffers after its driver:
# the fewest that cover its registers' worst setup miss and a margin, no more than
# the least slack of the paths from its registers less the margin, and no
# more than later ns after the tree's mean arrival, which the few delayed
# leaves hardly move, so that the bound holds over any number of rounds,
# and no later than latest ns from the pin.
# The hold repairs that follow see the later clocks.
# Decisions are taken on the timing before any change, and a change only
# gives paths into the delayed registers more time, so that they hold
# together. The new buffers' names carry the prefix. Returns the leaves and
# the buffers put in.
proc skew_late_leaves {root step margin later latest prefix} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} {
    error "eco: clock root $root not found"
  }
  set sum 0.0
  set inside {}
  set drivers {}
  set sinks [clock_sinks_below $root_inst]
  foreach pin $sinks {
    set sum [expr {$sum + [late_arrival $pin]}]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set inside [$inst getName] 1
    if {[$inst findITerm D] eq "NULL" || [pin_slack [pin_of $inst D] max] >= 0} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set mean [expr {$sum / [llength $sinks]}]
  set leaves 0
  set added 0
  foreach name [dict keys $drivers] {
    set driver [$block findInst $name]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set net [[$driver findITerm X] getNet]
    set need 0
    set allow 1e6
    set room 1e6
    set plain 1
    set late {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      # the tree builder's dummy loads stay where they are
      if {[string match clkload* [$load getName]]} continue
      if {![dict exists $inside [$load getName]] || [$load findITerm CLK] eq "NULL" || [$load findITerm D] eq "NULL" || [$load findITerm Q] eq "NULL"} {
        set plain 0
        continue
      }
      set own_need [expr {-[pin_slack [pin_of $load D] max]}]
      set own_allow [expr {[pin_slack [pin_of $load Q] max] - $margin}]
      set own_room [expr {min($mean + $later, $latest) - [late_arrival [pin_of $load CLK]]}]
      set need [expr {max($need, $own_need)}]
      set allow [expr {min($allow, $own_allow)}]
      set room [expr {min($room, $own_room)}]
      if {$own_need > 0} {
        lappend late [list [pin_of $load CLK] $own_need [expr {min($own_allow, $own_room)}]]
      }
    }
    if {$need <= 0} continue
    # Enough steps to cover the miss and the margin, as far as the paths
    # from the registers and the bound allow. Rounding the miss down, as a
    # first version did, gave no buffer to a miss under one step: run D's
    # third round started with 15 endpoints between -0.069 and -0.007 ns,
    # delayed none of them, while the paths from their registers had 0.36
    # to 6.9 ns to give, and ended at -0.098 ns.
    set count 0
    if {$plain} {
      set count [expr {min(int(ceil(($need + $margin) / $step)), int(floor(min($allow, $room) / $step)))}]
    }
    lassign [$driver getLocation] x y
    if {$count >= 1} {
      # the whole leaf, after its driver
      for {set round 0} {$round < $count} {incr round} {
        set out [[$driver findITerm X] getNet]
        set loads [lmap pin [$out getITerms] {
          if {[$pin isOutputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
          sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }]
        insert_buffer -buffer_cell $clock_delay_buffer -net [sta::find_net [$out getName]] -load_pins $loads \
          -buffer_name ${name}_${prefix}_skew$round -net_name ${name}_${prefix}_skew${round}_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
      }
      incr leaves
      puts [format "eco: %s delayed by %d buffers, setup miss %.3f ns, output slack %.3f ns, room %.3f ns" \
        $name $count $need [expr {$allow + $margin}] $room]
      continue
    }
    # Where the whole leaf cannot be delayed (a register on it whose own
    # paths have no slack to give, or a load that is no plain register),
    # its missing registers that can take one step get delay buffers of
    # their own. In run D's third round u_meas.num[33] missed by 0.069 ns
    # with 0.36 ns on the paths from it, and num[0] on the same leaf had
    # 0.044 ns.
    set subset {}
    set sub_need 0
    set sub_limit 1e6
    foreach item $late {
      lassign $item pin own_need own_limit
      if {$own_limit < $step} continue
      lappend subset $pin
      set sub_need [expr {max($sub_need, $own_need)}]
      set sub_limit [expr {min($sub_limit, $own_limit)}]
    }
    if {![llength $subset]} continue
    set count [expr {min(int(ceil(($sub_need + $margin) / $step)), int(floor($sub_limit / $step)))}]
    if {$count < 1} continue
    set target [sta::find_net [$net getName]]
    set loads $subset
    for {set round 0} {$round < $count} {incr round} {
      insert_buffer -buffer_cell $clock_delay_buffer -net $target -load_pins $loads \
        -buffer_name ${name}_${prefix}_own$round -net_name ${name}_${prefix}_own${round}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # the tool appends a number to the names given: the registers' new
      # net is found from their pins
      set target [sta::find_net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]]
      if {$target eq "NULL" || $target eq ""} {
        error "eco: no net on [get_full_name [lindex $loads 0]] after its delay buffer"
      }
      incr added
    }
    incr leaves
    puts [format "eco: %d registers of %s delayed by %d buffers, setup miss %.3f ns, room %.3f ns" \
      [llength $subset] $name $count $sub_need $sub_limit]
  }
  return [list $leaves $added]
}

# Split each leaf clock net over the load or fanout limit: the half of its
# registers further from the driver gets a buffer at the centroid of their
# clock pins.
# In P15 a leaf of clk_cmp's group 57 drove 207 fF to registers 160 um off
# beside a bank, and three of them broke the clock-path slew limit at the
# typical corner (154.65 ps against 150 ps); a leaf of clk_cap's tree drove
# nine loads against the limit of 8. The registers behind the new buffer
# come one stage later. The new buffers' names carry the prefix. Returns
# the number of leaves split.
proc split_clock_leaves {cap_limit fanout_limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach driver [$block getInsts] {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set output [$driver findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [pin_of $driver X]]} continue
    set sinks {}
    set plain 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
      if {![[[$pin getInst] getMaster] isSequential]} {
        set plain 0
        break
      }
      # a sink's clock pin, not its cell's corner: an SRAM's corner lies
      # 400 um from its clock pin, and run C's second round put a split for
      # u_bank0 at (1702, 512) that drove 0.094 pF of wire to its A_CLK at
      # (2105, 507), clk_cmp's latest pin at 4.160 ns
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      lappend sinks [list $pin $x $y]
    }
    if {!$plain || [llength $sinks] < 2} continue
    set load [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load <= $cap_limit && [llength $sinks] <= $fanout_limit} continue
    # cut the sinks in two as the trunk does, at a wide gap if there is one
    # (flow/lib/clock.tcl)
    set parts [bisect_sinks $sinks 2 [expr {[llength $sinks] - 1}]]
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set center_x [expr {$sum_x / [llength $part]}]
      set center_y [expr {$sum_y / [llength $part]}]
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      if {![llength $far] || $distance > [lindex $far 0]} {
        set far [list $distance $part $center_x $center_y]
      }
    }
    lassign $far distance part center_x center_y
    set loads [lmap sink $part {
      set pin [lindex $sink 0]
      sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }]
    set name [$driver getName]
    # The far half goes on a copy of the leaf buffer beside it, on the leaf
    # buffer's own input net, so that its registers stay at the leaf's
    # depth. Hung behind the leaf buffer, as a first version did, they came
    # one stage later, and a split net split again in the next round two:
    # in probe X8c the two splits put 0.38 ns on clk_cmp's latest register,
    # bank_din[84]. The copy needs room on the input net under the fanout
    # limit; without it the half still goes behind the leaf buffer. Only
    # the first round makes copies: in the second round of probes X9b and
    # X9c the timer stopped with EST-0104 (inconsistent parasitics state)
    # after a copy on a net that the first round had changed.
    set parent [[$driver findITerm A] getNet]
    set parent_loads [llength [lmap pin [$parent getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]]
    if {$prefix eq "eco" && $parent_loads < $fanout_limit} {
      set copy_name ${name}_${prefix}_copy
      set copy_net [odb::dbNet_create $block ${copy_name}_net]
      $copy_net setSigType CLOCK
      # flow/lib/clock.tcl
      add_clock_buffer $buffer_cell $copy_name $center_x $center_y $parent $copy_net
      foreach sink $part {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $copy_net
      }
      puts [format "eco: %s split, %.1f fF and %d loads, %d registers on a copy of it %.0f um off" \
        $name $load [llength $sinks] [llength $part] [expr {double($distance) / $dbu}]]
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $loads \
        -buffer_name ${name}_${prefix}_split -net_name ${name}_${prefix}_split_net \
        -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
      puts [format "eco: %s split, %.1f fF and %d loads, %d registers on a buffer %.0f um off" \
        $name $load [llength $sinks] [llength $part] [expr {double($distance) / $dbu}]]
    }
    incr split
  }
  return $split
}
