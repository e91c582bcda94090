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
