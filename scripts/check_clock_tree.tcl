# Clock tree check of one mode at one corner

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl

# Requirements, targets: insertion delay from the block pin and skew of clk_cmp and clk_cap
set insertion_target 2.7
set skew_target 0.6

set failures 0
proc say {message} {
  puts "check_clock_tree: $message"
}
proc fail {message} {
  global failures
  say "FAIL $message"
  incr failures
}
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Latest (max) or earliest (min) arrival of the clock's rising edge at a pin,
# as {clock {rise seconds fall seconds}} by the transition seen at the pin
proc rising_arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} continue
      if {$edge ne "^"} continue
      if {$kind ne "prop"} {
        $paths finish
        error "$clock is ideal at [get_full_name $pin]"
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {[dict exists $found $clock $transition]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $transition]]
      }
      dict set found $clock $transition $time
    }
    $paths finish
  }
  return $found
}

# Lines of a timer report, with the report itself kept out of the log
proc captured {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set output [utl::redirectStringEnd]
  if {$failed} {
    error "$message [string trim $output]"
  }
  return [split $output \n]
}

set mode [input MODE]
set corner [input CORNER]
set database [input ODB]
set spef [input SPEF]
set sdc [input SDC constraints/$mode.sdc]
set targets [input CLOCK_TARGETS]
set tree_clocks [dict values $controller_pins]
set summary {}

set unannotated 0
set stopped [catch {
  # check the inputs
  if {$mode ni {func capture}} {
    error "MODE is '$mode', not func or capture"
  }
  if {$corner ni [list $slow_corner $fast_corner]} {
    error "CORNER is '$corner', not $slow_corner or $fast_corner"
  }
  if {![file readable $database]} {
    error "database '$database' is not readable"
  }
  if {$targets ne ""} {
    if {![file readable $targets]} {
      error "targets file '$targets' is not readable"
    }
    source $targets
    say "targets from $targets"
  }
  foreach value [list $insertion_target $skew_target] {
    if {![string is double -strict $value] || $value <= 0} {
      error "target '$value' is not a positive number of ns"
    }
  }
  say "$mode at $corner on $database"
  say [format "targets: insertion %.3f ns, skew %.3f ns, for %s" $insertion_target $skew_target [join $tree_clocks " and "]]

  # read the layout and this corner's views alone
  read_db $database
  read_views [list $corner]
  set_layer_parasitics
  set block [ord::get_db_block]

  # read or estimate the parasitics
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "SPEF '$spef' is not readable"
    }
    set warnings [lsearch -all -inline -regexp [captured {read_spef -corner $corner $spef}] {WARNING|Error}]
    if {[llength $warnings]} {
      error "read_spef $spef gave [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
    }
    say "parasitics from $spef"
  } else {
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    if {$guided} {
      estimate_parasitics -global_routing
      say "parasitics estimated from the global routing guides of $guided nets"
    } else {
      # The flow estimates clock wires on the trunk layer, so the check does too.
      set_wire_rc -clock -layers $clock_layers
      estimate_parasitics -placement
      say "parasitics estimated from the placement, with clock wires on $clock_layers (no global routing guides)"
    }
  }

  # read the constraints with the port budgets on the built tree
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  say "constraints $sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # find clock-tree pins with no parasitics from the SPEF
  # The tree's spare load cells drive no net and are left out.
  if {$spef ne ""} {
    set bare {}
    foreach line [captured {report_parasitic_annotation -report_unannotated}] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      set connected 0
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        $others next
        incr connected
      }
      $others finish
      if {$connected > 1} {
        lappend bare $name
      }
    }
    if {[llength $bare]} {
      fail "[llength $bare] clock-tree drivers have no parasitics in $spef, first [lrange $bare 0 4]"
      set unannotated [llength $bare]
    } else {
      say "every clock-tree driver is annotated from $spef"
    }
  }

  # collect the sinks of each tree
  # The controllers' own flops take the pin clock ahead of the gate and the
  # mux, so they belong to no tree.
  set sinks {}
  set left_out {}
  set inverted {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    set late [rising_arrivals $pin max]
    set early [rising_arrivals $pin min]
    foreach clock $tree_clocks {
      if {![dict exists $late $clock]} continue
      if {[lindex [split $instance .] 0] in $controller_instances} {
        dict incr left_out $clock
        continue
      }
      if {![dict exists $late $clock rise]} {
        dict lappend inverted $clock $name
        continue
      }
      set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "sram" : "register"}]
      dict set sinks $clock $name [list [dict get $late $clock rise] [dict get $early $clock rise] $kind]
    }
  }
  say "insertion is the latest late arrival of the rising edge at a sink, from the clock port with its driver and\
    with the late derate; skew is the latest minus the earliest late arrival over the same sinks"

  # measure and judge each tree
  foreach clock $tree_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      fail "$clock is not defined in $sdc"
      dict set summary $clock {0 - - FAIL}
      continue
    }
    if {![dict exists $sinks $clock]} {
      fail "$clock reaches no sink"
      dict set summary $clock {0 - - FAIL}
      continue
    }
    set verdict PASS
    if {[dict exists $inverted $clock]} {
      set names [dict get $inverted $clock]
      fail "$clock reaches [llength $names] sinks inverted, first [lrange $names 0 4]"
      set verdict FAIL
    }

    # find the extremes over all sinks and over the registers
    set counts {register 0 sram 0}
    set latest {}
    set earliest {}
    set earliest_early {}
    set registers {}
    dict for {name figures} [dict get $sinks $clock] {
      lassign $figures late early kind
      dict incr counts $kind
      if {![llength $latest] || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {![llength $earliest] || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
      }
      if {![llength $earliest_early] || $early < [lindex $earliest_early 0]} {
        set earliest_early [list $early $name]
      }
      if {$kind eq "register"} {
        lappend registers $late
      }
    }
    set count [dict size [dict get $sinks $clock]]
    set controller_flops [expr {[dict exists $left_out $clock] ? [dict get $left_out $clock] : 0}]
    say "$clock: $count sinks, [dict get $counts register] register and [dict get $counts sram] SRAM clock pins;\
      $controller_flops controller flops left out"
    say "$clock latest late arrival [ns [lindex $latest 0]] ns at [lindex $latest 1]"
    say "$clock earliest late arrival [ns [lindex $earliest 0]] ns at [lindex $earliest 1]"
    say "$clock earliest early arrival [ns [lindex $earliest_early 0]] ns at [lindex $earliest_early 1]"
    if {[llength $registers]} {
      set first [tcl::mathfunc::min {*}$registers]
      set last [tcl::mathfunc::max {*}$registers]
      say "$clock registers alone: late arrivals [ns $first] to [ns $last] ns, spread [ns [expr {$last - $first}]] ns"
    }

    # list the SRAM clock pins, which the tree builder may clock early
    dict for {name figures} [dict get $sinks $clock] {
      lassign $figures late early kind
      if {$kind ne "sram"} continue
      say "$clock SRAM $name: late [ns $late] ns, early [ns $early] ns"
    }

    # hold the tree to its targets
    set insertion [expr {[lindex $latest 0] * 1e9}]
    set skew [expr {([lindex $latest 0] - [lindex $earliest 0]) * 1e9}]
    if {$insertion > $insertion_target} {
      fail [format "%s insertion %.3f ns over the %.3f ns target, at %s" $clock $insertion $insertion_target [lindex $latest 1]]
      set verdict FAIL
    } else {
      say [format "ok %s insertion %.3f ns within the %.3f ns target" $clock $insertion $insertion_target]
    }
    if {$skew > $skew_target} {
      fail [format "%s skew %.3f ns over the %.3f ns target, %s to %s" $clock $skew $skew_target \
        [lindex $earliest 1] [lindex $latest 1]]
      set verdict FAIL
    } else {
      say [format "ok %s skew %.3f ns within the %.3f ns target" $clock $skew $skew_target]
    }
    dict set summary $clock [list $count [format %.3f $insertion] [format %.3f $skew] $verdict]
  }

  # read the clock-path slew limits as the timer holds them
  # write_sdc puts each one on its own command, so a limit set in a sourced
  # file is found as well as one in the SDC itself.
  set channel [file tempfile written check_clock_tree.sdc]
  close $channel
  write_sdc $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $written
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
    if {![regexp {^\s*set_max_transition\s+-clock_path(?:\s+-(rise|fall))?\s+([0-9.eE+-]+)\s+(.*)$} $line -> only value objects]} {
      error "unparsed clock-path slew limit: $line"
    }
    set names [concat {*}[lmap {match list} [regexp -all -inline {get_clocks \{([^\}]*)\}} $objects] {set list}]]
    if {![llength $names]} {
      error "no clock in clock-path slew limit: $line"
    }
    foreach clock $names {
      foreach transition [expr {$only eq "" ? {rise fall} : $only}] {
        if {[dict exists $limits $clock $transition]} {
          set value [expr {min($value, [dict get $limits $clock $transition])}]
        }
        dict set limits $clock $transition $value
      }
    }
  }
  if {![dict size $limits]} {
    say "no clock-path slew limit is set in $sdc (set_max_transition -clock_path), so the Liberty limits alone apply"
  } else {
    dict for {clock values} $limits {
      say "clock-path slew limit of $clock: [join [lmap {transition value} $values {format "%s %.3f ns" $transition $value}] {, }]"
    }
  }

  # read the slew at every pin of each clock network
  # Ports, buffers, gates, muxes and sink clock pins are all on the network.
  set tree_pins {}
  foreach port [all_inputs] {
    set pin [sta::find_pin [get_full_name $port]]
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
  foreach instance [get_cells *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
      }
    }
  }
  set worst {}
  set nets {}
  set pins_checked {}
  set pins_over {}
  foreach pin $tree_pins {
    set slews [list rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
    set slew [tcl::mathfunc::max {*}[dict values $slews]]
    foreach clock [lmap object [get_property $pin clocks] {get_name $object}] {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew [get_full_name $pin]]
      }
      if {![dict exists $limits $clock]} continue
      dict incr pins_checked $clock
      set excess {}
      dict for {transition limit} [dict get $limits $clock] {
        set margin [expr {[dict get $slews $transition] - $limit}]
        if {$margin > 0 && (![llength $excess] || $margin > [lindex $excess 0])} {
          set excess [list $margin [dict get $slews $transition] $transition $limit [get_full_name $pin]]
        }
      }
      if {[llength $excess]} {
        dict lappend pins_over $clock $excess
      }
    }
    # A port's pin gives NULL for its net.
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    }
  }
  foreach clock [lsort -unique [concat $tree_clocks [dict keys $limits]]] {
    if {[dict exists $worst $clock]} {
      lassign [dict get $worst $clock] slew name
      say [format "%s worst clock-network slew %.3f ns at %s" $clock $slew $name]
    }
  }

  # hold every clock net to Liberty's slew limit
  # The timer reports the pin of least slack on each net against its Liberty
  # limit. It leaves the constraints' clock-path limits out, so those are
  # compared pin by pin further down.
  set checked {}
  set over {}
  set least {}
  dict for {net unused} $nets {
    set lines [captured {report_check_types -max_slew -net $net -digits 3}]
    set found 0
    foreach line $lines {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack state]} continue
      set found 1
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "slew check of $net names pin $name, which is not found"
      }
      foreach clock [lmap object [get_property $pin clocks] {get_name $object}] {
        dict incr checked $clock
        if {![dict exists $least $clock] || $slack < [lindex [dict get $least $clock] 0]} {
          dict set least $clock [list $slack $slew $limit $name]
        }
        if {$state eq "VIOLATED"} {
          dict lappend over $clock [list $slack $slew $limit $name]
        }
      }
    }
    if {!$found && [llength [get_pins -quiet -of_objects [get_nets $net]]] > 1} {
      error "no slew check line for clock net $net:\n[join $lines \n]"
    }
  }
  foreach clock $tree_clocks {
    if {![dict exists $checked $clock]} {
      fail "$clock has no clock net with a slew check"
      continue
    }
    lassign [dict get $least $clock] slack slew limit name
    say [format "%s least clock-path slew slack %.3f ns, %.3f ns against the Liberty limit of %.3f ns at %s, %d nets" \
      $clock $slack $slew $limit $name [dict get $checked $clock]]
    if {[dict exists $summary $clock]} {
      dict set summary $clock [linsert [dict get $summary $clock] 3 [format %.3f $slew]]
    }
    if {![dict exists $over $clock]} {
      say "ok $clock clock-path slew within the Liberty limit on [dict get $checked $clock] nets"
      continue
    }
    set cases [lsort -real -index 0 [dict get $over $clock]]
    lassign [lindex $cases 0] slack slew limit name
    fail [format "%s clock-path slew over the Liberty limit on %d of %d nets, worst %.3f ns against %.3f ns at %s" \
      $clock [llength $cases] [dict get $checked $clock] $slew $limit $name]
    if {[dict exists $summary $clock]} {
      dict set summary $clock [lreplace [dict get $summary $clock] 4 4 FAIL]
    }
  }

  # hold every clock-network pin to the constraints' clock-path limit
  dict for {clock values} $limits {
    if {![dict exists $pins_checked $clock]} {
      fail "$clock has a clock-path slew limit but no clock-network pin"
      continue
    }
    if {![dict exists $pins_over $clock]} {
      say "ok $clock clock-path slew within the constraints' limit at [dict get $pins_checked $clock] pins"
      continue
    }
    set cases [lsort -real -decreasing -index 0 [dict get $pins_over $clock]]
    lassign [lindex $cases 0] margin slew transition limit name
    fail [format "%s clock-path slew over the constraints' limit at %d of %d pins, worst %.3f ns (%s) against %.3f ns at %s" \
      $clock [llength $cases] [dict get $pins_checked $clock] $slew $transition $limit $name]
    if {[dict exists $summary $clock] && [llength [dict get $summary $clock]] == 5} {
      dict set summary $clock [lreplace [dict get $summary $clock] 4 4 FAIL]
    }
  }

  # count the functional clock gates as nodes of their trees, and time
  # their enables for setup and hold as the data pins they are
  set gate_count {}
  set gate_setup {}
  set gate_hold {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} continue
    if {[lindex [split [$inst getName] .] 0] in $controller_instances} continue
    set name [$inst getName]
    set clocks [lmap object [get_property [get_pins $name/CLK] clocks] {get_name $object}]
    foreach clock $clocks {
      dict incr gate_count $clock
      foreach {side store} {max gate_setup min gate_hold} {
        set slack [get_property [get_pins $name/GATE] slack_$side]
        if {![string is double -strict $slack]} {
          fail "$clock gate $name has no $side slack at its enable"
          continue
        }
        if {![dict exists [set $store] $clock] || $slack < [lindex [dict get [set $store] $clock] 0]} {
          dict set $store $clock [list $slack $name]
        }
      }
    }
  }
  foreach clock $tree_clocks {
    if {![dict exists $gate_count $clock]} {
      say "$clock has no functional clock gate"
      continue
    }
    lassign [dict get $gate_setup $clock] setup setup_gate
    lassign [dict get $gate_hold $clock] hold hold_gate
    say [format "%s: %d functional clock gates; enable setup slack %.3f ns at %s, hold slack %.3f ns at %s" $clock \
      [dict get $gate_count $clock] $setup $setup_gate $hold $hold_gate]
    if {$setup < 0 || $hold < 0} {
      fail [format "%s gate enable misses timing: setup %.3f ns, hold %.3f ns" $clock $setup $hold]
    }
  }
} message]

if {$stopped} {
  fail "stopped: [lindex [split $message \n] 0]"
  foreach line [lrange [split $message \n] 1 end] {
    say "  $line"
  }
}

# sum up each tree, every one failing if the check stopped or the parasitics are incomplete
foreach clock $tree_clocks {
  set figures [expr {[dict exists $summary $clock] ? [dict get $summary $clock] : {0 - - - FAIL}}]
  if {[llength $figures] == 4} {
    set figures [linsert $figures 3 -]
  }
  if {$stopped || $unannotated} {
    set figures [lreplace $figures 4 4 FAIL]
  }
  say "summary $mode $corner $clock [join $figures { }]"
}
if {$failures} {
  say "$mode $corner FAIL, $failures failures"
  exit 1
}
say "$mode $corner PASS"
exit 0
