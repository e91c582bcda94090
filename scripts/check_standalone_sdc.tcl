# Flat timing of one mode's constraints

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/handoff.tcl
set mode $::env(MODE)
set sdc $::env(SDC)
open_final $slow_corner
puts "check_standalone_sdc: $mode from $sdc at $slow_corner"
read_constraints $sdc

# print the figures on one line
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
puts "check_standalone_sdc: figures $mode setup $wns tns $tns hold $hold hold_tns $hold_tns"
