# Shift hold repair

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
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

# delay scan_clk into the hclk tree to meet the other trees in test modes
# In shift, scan_clk clocks every tree: through the controllers' muxes at
# clk_cmp's and clk_cap's pins, and through u_hclk_mux into the short hclk
# tree. P10's hclk registers came 1.36 ns before the mean of scan_clk's port
# registers at the slow corner, over the limit of 1.2 ns ('clocks',
# port_skew/shift), with 551 of its 681 port registers on clk_cap's tree.
# Delay cells go in ahead of the mux's scan_clk input alone, so functional
# hclk is untouched, until the hclk tree's mean latency at the slow corner
# is within half a cell's delay of clk_cap's tree.
set hclk_sinks [tree_sinks u_hclk_mux.u_mux]
set cap_sinks [tree_sinks u_occ_cap.u_mux.u_mux]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mux [$block findInst u_hclk_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
for {set added 0} {$added < $hclk_delay_cells_max} {incr added} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set hclk_mean [tree_mean $latencies $hclk_sinks $slow_corner]
  set cap_mean [tree_mean $latencies $cap_sinks $slow_corner]
  puts [format "hclk delay: %d cells, hclk tree %.3f ns, clk_cap tree %.3f ns in shift at %s" \
    $added $hclk_mean $cap_mean $slow_corner]
  if {$added > 0} {
    set step [expr {$hclk_mean - $last_mean}]
    if {$cap_mean - $hclk_mean < $step / 2.0} break
  } elseif {$cap_mean <= $hclk_mean} {
    break
  }
  set last_mean $hclk_mean
  insert_buffer -buffer_cell $hclk_delay_cell -net [[[$mux findITerm A1] getNet] getName] \
    -load_pins [list u_hclk_mux.u_mux/A1] -buffer_name u_hclk_mux.u_delay$added \
    -net_name hclk_scan_delay$added \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
  estimate_parasitics -placement
}
if {$added == $hclk_delay_cells_max} {
  error "hclk delay: $added cells did not reach the clk_cap tree"
}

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
