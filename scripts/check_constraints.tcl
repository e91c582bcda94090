# Constraint check of one mode

source flow/lib/setup.tcl
source flow/config.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/stitch.odb"}]
puts "check_constraints: $sdc on $database"

# read the layout and the constraints, where any STA warning fails
set_thread_count 4
read_db $database
read_views [list $slow_corner]
set_layer_parasitics
read_constraints $sdc

# Run one part of check_setup and return the names that it lists
proc listed {flag} {
  utl::teeStringBegin
  check_setup -verbose $flag
  set output [utl::teeStringEnd]
  set names {}
  foreach line [split $output \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

set failures 0
proc fail {what names} {
  global failures
  if {![llength $names]} {
    puts "check_constraints: $what: none"
    return
  }
  puts "check_constraints: $what: [llength $names]"
  foreach name [lrange $names 0 19] {
    puts "  $name"
  }
  incr failures [llength $names]
}

# endpoints that no path reaches, set_max_delay paths counting as timed
set untimed {}
foreach name [listed -unconstrained_endpoints] {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
    lappend untimed $name
  }
}
fail "unconstrained endpoints" $untimed

# register clock pins with no clock
fail "unclocked register pins" [listed -no_clock]

# inputs with neither a delay nor a bound, clock ports aside
set clock_ports {clk_cmp clk_cap hclk scan_clk}
set loose_inputs {}
foreach name [listed -no_input_delay] {
  if {$name in $clock_ports} continue
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
    lappend loose_inputs $name
  }
}
fail "inputs without a delay or bound" $loose_inputs

# outputs with neither a delay nor a bound
set loose_outputs {}
foreach name [listed -no_output_delay] {
  if {![llength [find_timing_paths -to [get_ports $name] -path_delay max]]} {
    lappend loose_outputs $name
  }
}
fail "outputs without a delay or bound" $loose_outputs

# combinational loops
fail "loops" [listed -loops]

if {$failures} {
  puts "check_constraints: $mode FAIL"
  exit 1
}
puts "check_constraints: $mode PASS"
