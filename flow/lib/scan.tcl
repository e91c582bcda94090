# Scan procedures

proc under_controller {inst} {
  global controller_instances
  set top [lindex [split [$inst getName] .] 0]
  return [expr {$top in $controller_instances}]
}

# Every plain flop outside the clock controllers becomes a scan flop
proc scan_candidate {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_dfrbpq_* $master] && ![under_controller $inst]}]
}

# A scan flop of any drive strength, since repair may resize a swapped flop
# before the chains are stitched
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc scan_enable_net {} {
  set net [[ord::get_db_block] findNet scan_en]
  if {$net eq "NULL"} {
    error "no net scan_en"
  }
  return $net
}

# Swap each candidate for the scan flop under the same name, so that the
# registers keep their names for the equivalence check. The scan data pin
# stays open until the chains are stitched.
proc swap_scan_flops {} {
  global scan_flop
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set enable [scan_enable_net]
  set candidates [lmap inst [$block getInsts] {
    if {![scan_candidate $inst]} continue
    set inst
  }]
  foreach inst $candidates {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
  }
  return [llength $candidates]
}

# Functional clock gates pass the clock while scan_en is high
proc enable_clock_gates {} {
  set enable [scan_enable_net]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [under_controller $inst]} continue
    set pin [$inst findITerm SCE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $enable
    remove_dead_ties $old
    incr count
  }
  return $count
}

# A tie cell, and its net, go once nothing reads the net
proc remove_dead_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend ties [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach tie $ties {
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Clock domain of a flop, by the root that drives its clock through gates
# and buffers. Nets already traced are kept in domain_of_net.
proc clock_domain {inst} {
  global clock_roots domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set seen {}
  set domain ""
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[info exists domain_of_net($net)]} {
      set domain $domain_of_net($net)
      break
    }
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    if {[dict exists $clock_roots [$driver getName]]} {
      set domain [dict get $clock_roots [$driver getName]]
      break
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach net $seen {
    set domain_of_net($net) $domain
  }
  return $domain
}

proc first_stage {inst} {
  global sync_first_stage
  return [string match $sync_first_stage [$inst getName]]
}

# A chain may not end on a first stage, nor on a flop that already drives a port
proc bad_end {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {[first_stage $inst] || ($net ne "NULL" && [llength [$net getBTerms]])}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops of one chain as a U: north along the west half of its
# strip and back south along the east half, in bands that alternate their
# direction, so that both ends lie near the scan pins on the south edge.
# Flops come as {x y inst}.
proc order_chain {flops band} {
  set by_x [lsort -integer -index 0 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set order {}
  foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] direction {increasing decreasing} {
    set rows {}
    foreach flop $half {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $sense -index 0 [dict get $rows $row]] {
        lappend order [lindex $flop 2]
      }
      incr turn
    }
  }
  return $order
}

# Move the nearest good flop to the end. A synchronizer's first stage must
# feed only its second stage, and the chain's crossing check fails otherwise.
proc keep_last_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [bad_end [lindex $order $index]]} {incr index -1} {}
  if {$index == $last} {
    return $order
  }
  if {[bad_end [lindex $order $index]]} {
    error "no flop of the chain can end it"
  }
  set keep [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $keep]]
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $term connect $net
  }
  return $net
}

# Wire one chain from its scan_in port through its flops to its scan_out port
proc connect_chain {index order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $flop Q]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_ties $old
}

# Chain counts that make the longest chain as short as it can be: each
# domain starts with one chain, and each further chain goes to the domain
# whose chains are longest
proc suggested_counts {sizes total_chains} {
  set counts [dict map {domain size} $sizes {expr {1}}]
  for {set given [dict size $counts]} {$given < $total_chains} {incr given} {
    set longest ""
    dict for {domain size} $sizes {
      set length [expr {double($size) / [dict get $counts $domain]}]
      if {$longest eq "" || $length > $longest} {
        set longest $length
        set widest $domain
      }
    }
    dict incr counts $widest
  }
  return $counts
}

proc longest_chain {sizes counts} {
  return [tcl::mathfunc::max {*}[lmap {domain size} $sizes {expr {int(ceil(double($size) / [dict get $counts $domain]))}}]]
}

# Split each domain's flops into its chains by x, order each chain, and
# connect all of them. Returns {index {domain flops...}}.
proc stitch_chains {} {
  global scan_flop scan_domains scan_chains chain_band chain_spread
  set band [expr {round($chain_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "no clock domain found for [$inst getName]"
    }
    dict lappend flops $domain [list {*}[location $inst] $inst]
  }
  set sizes [dict map {domain members} $flops {llength $members}]
  set best [suggested_counts $sizes $scan_chains]
  puts "scan: flops by clock $sizes, best counts $best"
  if {[tcl::mathop::+ {*}[dict values [dict create {*}$scan_domains]]] != $scan_chains} {
    error "constraints/scan_chains.tcl does not give $scan_chains chains"
  }
  set longest [longest_chain $sizes [dict create {*}$scan_domains]]
  set shortest_possible [longest_chain $sizes $best]
  if {$longest > (1.0 + $chain_spread) * $shortest_possible} {
    error "the longest chain has $longest flops where $shortest_possible can be reached: set the counts in constraints/scan_chains.tcl to $best"
  }
  set chains {}
  set index 0
  foreach {domain count} $scan_domains {
    if {![dict exists $flops $domain]} {
      error "no scan flops on $domain"
    }
    set members [lsort -integer -index 0 [dict get $flops $domain]]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set order [keep_last_clear [order_chain [lrange $members $first $last] $band]]
      connect_chain $index $order
      dict set chains $index [list $domain {*}$order]
      incr index
    }
    dict unset flops $domain
  }
  if {[dict size $flops]} {
    error "scan flops on clocks without chains: [dict keys $flops]"
  }
  return $chains
}
