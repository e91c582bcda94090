# Slew and load check of the RC fit

source flow/lib/setup.tcl
source flow/config.tcl
set out $build/rc_fit
set stage $::env(STAGE)
set values $::env(RC)
set nets_file $out/check_nets.txt
foreach path [list $build/$stage.odb $nets_file] {
  if {![file readable $path]} {
    error "rc_check: cannot read $path"
  }
}

# time the stage
puts "rc_check: $stage with $values parasitics"
read_db $build/$stage.odb
read_views [list $slow_corner]
read_mode func
set_propagated_clock [all_clocks]
if {$values eq "platform"} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$values eq "fit"} {
  set_layer_parasitics
  estimate_parasitics -global_routing
} elseif {$values eq "extracted"} {
  if {![file readable $build/route.spef]} {
    error "rc_check: cannot read $build/route.spef"
  }
  read_spef $build/route.spef
} else {
  error "rc_check: RC must be platform, fit or extracted, not $values"
}
report_check_types -max_slew -max_capacitance -violators > $out/violators_${stage}_$values.txt
report_worst_slack -max -digits 3
report_tns -digits 3

# write each net's load, worst slew and slack
set scene [sta::cmd_scene]
set names [split [string trim [read [open $nets_file]]] \n]
set file [open $out/check_${stage}_$values.tsv w]
puts $file [join {net load_ff slew_ns slack_ns} \t]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "rc_check: net $name not found in $stage"
  }
  set slew 0.0
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  set load [expr {[[sta::find_net $name] capacitance $scene max] * 1e15}]
  puts $file [join [list $name [format %.3f $load] [format %.4f $slew] [format %.4f $slack]] \t]
}
close $file
puts "rc_check: wrote $out/check_${stage}_$values.tsv for [llength $names] nets"
