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
  set count 0
  dict for {name pair} $nets {
    lassign $pair net driver
    set loads {}
    foreach pin [$net getITerms] {
      if {$pin eq $driver || [$pin isOutputSignal]} continue
      lappend loads [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $name] -load_pins $loads \
      -buffer_name $prefix$count -net_name ${prefix}net$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  return $count
}
