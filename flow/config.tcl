# PARSLEY-UBA flow settings

set design parsley_uba

# synthesis
# The area script built ripple-carry adders that missed clk_cmp by 5.1 ns
# after placement, so the logic is mapped for delay. Placement turned paths
# mapped to 7.0 ns into 8.3 to 10 ns, so the target leaves 3.2 ns of the
# clk_cmp period for wires, clock skew and the scan mux.
# After mapping, ABC can leave a node without fanout, which buffer and
# upsize refuse, so cleanup removes it first.
set abc_script "+strash;ifraig;dch,-f;map,{D};cleanup;buffer,-p;upsize,{D};dnsize,{D}"
set synth_period_ps 5500
set synth_booth 1
set adder_map han-carlson
set abc_load_ff 10.0
# The additions that end at these registers are mapped first, after SOP
# balancing, for a target of their own. The generic mapping has already made
# ripple chains of their prefix networks, and ABC misses the target on the
# whole design and recovers area up to its slowest path, which left them at
# 5.4 to 5.9 ns without wires. The target is what a 40-bit addition alone
# maps to (run P15, probe S1). The square root's digit loop (root and
# root_rest) is mapped the same way: the generic script left it a chain of
# about forty nand3_1 cells, 5.67 ns alone at any target, against 3.47 ns
# this way (probe L1), and probe H read it off the worst paths.
set adder_registers {
  u_cmp.gd_n_* u_cmp.gd_d_* u_cmp.acc0_* u_cmp.acc1_*
  u_cmp.g_lane*.u_lane.base_* u_cmp.g_lane*.u_lane.sum_* u_cmp.g_lane*.u_lane.diff_*
  u_cmp.u_scalar.root*
}
set adder_abc_script "+strash;&get,-n;&st;&if,-g,-K,6;&st;&put;ifraig;dch,-f;map,{D};cleanup;buffer,-p;upsize,{D};dnsize,{D}"
set adder_period_ps 3500
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}

# floorplan outline
# The outline was sized at RTL freeze from the synthesized netlist at 52%
# starting utilization and 1.6:1, and is now fixed.
set utilization 0.52
set aspect_ratio 1.6
set die_size {2657.28 1659.42}
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42
# The margins are whole sites across and whole rows up, so the rows start on
# the site, row and track grids.
set core_margin {10.08 11.34}

# region plan, in um on a 1,980 um wide core
set plan_width 1980.0
set corridor_height 110.0
set capture_strip {0 250}
set buffer_pair {270 955}
set buffer_channel 90.0
set compute_spine {975 1175}
set lane_stack {1175 1980}
set bus_stage_width 100.0
set lane_banks {u_bank0 u_bank1 u_bank2}
set lane_astray_aim 0.05
set lane_behind_aim 0.05

# macros
set macro_halo 10.0
set macro_spacing 20.0
set macro_orient {
  u_buf0 MX
  u_buf1 R0
  u_bank0 R0
  u_bank1 R0
  u_bank2 R0
  u_pre R0
  u_rpt R0
}

# pins
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set edge_layer {west Metal3 east Metal3 north Metal4 south Metal4}
set pin_width 0.3
set pin_depth 1.0
set pin_edges {
  s_axis_* west
  desc_* west
  bus_in* west
  clk_cap west
  rst_cap_n west
  bus_out* east
  h* north
  irq north
  clk_cmp north
  rst_cmp_n north
  scan_* south
  test_* south
}

# scan
set scan_flop sg13g2_sdfrbpq_1
set scan_chains 16
set controller_instances {u_occ_cmp u_occ_cap}
# Each controller sits at its clock pin, in runs of cells at most
# controller_run um long in the row segments nearest the pin.
set controller_pins {u_occ_cmp clk_cmp u_occ_cap clk_cap}
set controller_run 40.0
set clock_roots {
  u_occ_cmp.u_mux.u_mux clk_cmp
  u_occ_cap.u_mux.u_mux clk_cap
  u_hclk_mux.u_mux hclk
}
set sync_first_stage {*.meta$*}
set chain_band 20.0
set chain_spread 0.1

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# placement
set place_density 0.60
# reset trees of the synchronizers' outputs, buffers by level from the root
set reset_trees {u_rst_cmp u_rst_cap}
set reset_fanout 8
set reset_buffers {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set reset_repeater sg13g2_buf_16
set reset_span 600

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# settings of an experiment, on top of these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
