# Placed timing of one mode at the slow corner

source flow/lib/setup.tcl
source flow/config.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail"}]
open_stage $stage
read_mode $mode

# estimate wires from the placement on the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# report the worst paths of each clock, then the totals
set report $reports/timing_${stage}_$mode.txt
puts "timing: $mode at $slow_corner on $stage, to $report"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format end
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
