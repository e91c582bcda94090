# Functional timing repair

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage hold_shift [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# buffer every port, then repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design
report_check_types -max_slew -max_capacitance -max_fanout

# repair setup at the slow corner, then hold at the fast one
report_worst_slack -max -digits 3
report_tns -digits 3
# Rebuffering strung chains of up to 33 buffers on single paths here, which
# read 2 ns late at global route, so this repair only sizes, swaps, clones
# and splits. The nets were buffered at placement.
repair_timing -setup -repair_tns 100 -setup_margin $repair_setup_margin -skip_buffering
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose
global_connect

report_design_area
# flow/mirror.tcl mirrors the cells in a session of its own
save_stage repair_legal
