# Detailed route

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage groute
set_thread_count $route_threads

# route the guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

save_stage route
