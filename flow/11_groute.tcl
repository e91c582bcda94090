# Global route

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage repair
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# route on Metal2 to Metal5, with room left on the crowded lower layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt \
  -guide_file $build/route.guide -verbose

# protect the gates from antennas, then legalize the diodes
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas

# time the routed guides
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage groute
