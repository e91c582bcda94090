# PARSLEY-UBA scan shift mode

# define the clocks
# clk_cmp and clk_cap reach only their controllers' own registers here.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_cmp -period 8.695 [get_ports clk_cmp]
create_clock -name clk_cap -period 12.207 [get_ports clk_cap]

# add uncertainty, setup 3% of the period
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk_cmp]
set_clock_uncertainty -setup 0.366 [get_clocks clk_cap]
set_clock_uncertainty -hold 0.050 [all_clocks]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# hold the test controls
# Shift holds test_mode and scan_en high, so every tree takes scan_clk and
# every scan flop loads its scan data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budget the ports against the mean clock arrival
# The tester drives and strobes every port on scan_clk, with a quarter of the
# period on each side.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {s_axis_tdata* s_axis_tvalid desc_data* desc_valid desc_time_sync bus_in*
  hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* scan_in*}]
set test_outputs [get_ports {s_axis_tready desc_ready bus_out* hrdata* hreadyout hresp irq scan_out*}]
set_input_delay {*}$test_outside -max 10.0 $test_inputs
set_input_delay {*}$test_outside -min 0.0 $test_inputs
set_output_delay {*}$test_outside -max 10.0 $test_outputs
set_output_delay {*}$test_outside -min 0.0 $test_outputs

# bound the resets and capture enables
# In test mode the reset pins drive the flops directly. The tester changes
# them and the capture enables only between patterns, so each is bounded to
# the scan_clk period and its removal or hold check is cut.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_cmp_n rst_cap_n hresetn test_occ_en*}]
set_false_path -hold -from [get_ports {rst_cmp_n rst_cap_n hresetn test_occ_en*}]
