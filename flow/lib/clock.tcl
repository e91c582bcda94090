# Clock tree procedures

# Root nets of the trees: the output of each clock mux at the pins
proc clock_root_nets {} {
  global clock_roots
  set block [ord::get_db_block]
  set nets {}
  dict for {root domain} $clock_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
      error "no clock root $root"
    }
    lappend nets [[[$inst findITerm X] getNet] getName]
  }
  return $nets
}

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
