# PARSLEY-UBA at-speed capture mode

# define the clocks
# The controllers pass two functional pulses on clk_cmp and clk_cap, and the
# hclk tree takes scan_clk.
create_clock -name clk_cmp -period 8.695 [get_ports clk_cmp]
create_clock -name clk_cap -period 12.207 [get_ports clk_cap]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# add uncertainty, setup 3% of the period
set_clock_uncertainty -setup 0.261 [get_clocks clk_cmp]
set_clock_uncertainty -setup 0.366 [get_clocks clk_cap]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# hold the test controls
# Capture holds test_mode high and scan_en low, so the controllers' muxes
# pass their gated functional clocks, the hclk mux passes scan_clk and every
# scan flop loads its functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set cap_outside [at_mean_arrival clk_cap]
set test_outside [at_mean_arrival scan_clk]

# time the sample stream and burst descriptor on clk_cap
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid desc_data* desc_valid desc_time_sync}]
set stream_outputs [get_ports {s_axis_tready desc_ready}]
set_input_delay {*}$cap_outside -max 4.9 $stream_inputs
set_input_delay {*}$cap_outside -min 0.0 $stream_inputs
set_output_delay {*}$cap_outside -max 6.1 $stream_outputs
set_output_delay {*}$cap_outside -min 0.0 $stream_outputs

# time the spectrum-analyzer bus on clk_cap
set_input_delay {*}$cap_outside -max 6.1 [get_ports bus_in*]
set_input_delay {*}$cap_outside -min 0.0 [get_ports bus_in*]
set_output_delay {*}$cap_outside -max 6.1 [get_ports bus_out*]
set_output_delay {*}$cap_outside -min 0.0 [get_ports bus_out*]

# time the AHB-Lite slave and interrupt on scan_clk with the functional budgets
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$test_outside -max 11.0 $ahb_inputs
set_input_delay {*}$test_outside -min 0.0 $ahb_inputs
set_output_delay {*}$test_outside -max 9.0 $ahb_outputs
set_output_delay {*}$test_outside -min 0.0 $ahb_outputs
set_output_delay {*}$test_outside -max 8.0 [get_ports irq]
set_output_delay {*}$test_outside -min 0.0 [get_ports irq]

# time the scan chain ends on each chain's own clock
# Each scan_in and scan_out is timed against the clock that its chain captures
# on, with a quarter of the period on each side. The hclk chains capture on
# scan_clk here.
source constraints/scan_chains.tcl
set chain 0
foreach {clock count} $scan_domains {
  if {$clock eq "hclk"} {
    set clock scan_clk
  }
  set outside [at_mean_arrival $clock]
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# bound the resets and capture enables
# In test mode the reset pins drive the flops directly. The tester changes
# them and the capture enables only between patterns, so each is bounded to
# the scan_clk period and its removal or hold check is cut.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_cmp_n rst_cap_n hresetn test_occ_en*}]
set_false_path -hold -from [get_ports {rst_cmp_n rst_cap_n hresetn test_occ_en*}]

# bound the crossings between the clocks
# The crossings are the functional four-phase handshakes on synchronized
# levels with held data, with scan_clk standing in for hclk. Each path
# between two clocks is bounded to the receiving clock's period and its hold
# check is cut.
foreach {from to} {clk_cap clk_cmp clk_cmp clk_cap scan_clk clk_cmp clk_cmp scan_clk scan_clk clk_cap clk_cap scan_clk} {
  set_max_delay [get_property [get_clocks $to] period] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
