# Global route

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage repair [list $slow_corner $fast_corner]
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

# repair on the routed guides
# The SRAM strips block Metal1 to Metal4 and Metal5 runs east-west, so a
# net between cells on both sides of a strip detours round its end, which
# the placement estimate does not see. In P10 one xnor2_1 drove 0.31 pF
# of such a detour with a 4.6 ns slew, on the worst setup path (-2.1 ns).
# On the guides' parasitics, slew and load are repaired with buffers, then
# setup by sizing and hold, each followed by an incremental route.
estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
global_route -start_incremental
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

# route the repaired design again from scratch
# In R2 the incremental route after the setup and hold repair (1,266
# buffers and 702 resized cells in all) ended with congestion, which an
# incremental route has no iterations to clear.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt \
  -guide_file $build/route.guide -verbose
estimate_parasitics -global_routing
puts "groute: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
