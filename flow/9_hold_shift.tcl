# Shift hold repair

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage cts [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# buffer the test controls
# Case analysis hides the loads of scan_en and test_mode from repair, so it
# is lifted while their nets are buffered and set again for the hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
report_check_types -max_slew -max_capacitance -max_fanout
set_case_analysis 1 [get_ports {scan_en test_mode}]

# repair hold on the chains first
# Shift is the only mode that times the scan-in paths, and their hold
# buffers load no functional path, so they go in before the functional
# repair, which then sees them.
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_worst_slack -min -digits 3
detailed_placement
global_connect

save_stage hold_shift
