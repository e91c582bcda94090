# PARSLEY-UBA functional mode

# define the clocks
create_clock -name clk_cmp -period 8.695 [get_ports clk_cmp]
create_clock -name clk_cap -period 12.207 [get_ports clk_cap]
create_clock -name hclk -period 20.0 [get_ports hclk]

# add uncertainty, setup 3% of the period
set_clock_uncertainty -setup 0.261 [get_clocks clk_cmp]
set_clock_uncertainty -setup 0.366 [get_clocks clk_cap]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# hold the test controls
# Functional operation holds test_mode and scan_en low, so every tree takes
# its functional clock and every scan flop its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set cap_outside [at_mean_arrival clk_cap]
set host_outside [at_mean_arrival hclk]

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

# time the AHB-Lite slave and interrupt on hclk
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$host_outside -max 11.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 9.0 $ahb_outputs
set_output_delay {*}$host_outside -min 0.0 $ahb_outputs
set_output_delay {*}$host_outside -max 8.0 [get_ports irq]
set_output_delay {*}$host_outside -min 0.0 [get_ports irq]

# time the scan chain ends on each chain's own clock
# The chains stay connected in functional mode, so each scan_in and scan_out
# is timed against the clock of its chain with a quarter of the period on
# each side.
source constraints/scan_chains.tcl
set chain 0
foreach {clock count} $scan_domains {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# bound the resets
# Each reset pin is asynchronous and reaches only its synchronizers here, so
# it is bounded to the period of the fastest clock that samples it and its
# removal check is cut.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_cmp_n]
set_false_path -hold -from [get_ports rst_cmp_n]
set_max_delay 12.207 -ignore_clock_latency -from [get_ports rst_cap_n]
set_false_path -hold -from [get_ports rst_cap_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# bound the capture enables
# The chip holds the capture enables static outside test, and each one meets
# only its own controller, so each is bounded to that controller's period
# with its hold check cut. They are left free of case analysis because the
# timer takes a clock gate whose enable is constant low as stopped, even
# while its test enable holds it open.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {test_occ_en[0]}]
set_max_delay 12.207 -ignore_clock_latency -from [get_ports {test_occ_en[1]}]
set_false_path -hold -from [get_ports test_occ_en*]

# bound the crossings between the asynchronous clocks
# Every crossing is a four-phase handshake on synchronized levels with its data
# held from request to acknowledge. Bounding each path to the receiving
# clock's period makes the held data settle at least one receiving cycle
# before the two-flop synchronizer can pass the request, and the hold check
# is cut because the data never changes while it is sampled.
foreach {from to} {clk_cap clk_cmp clk_cmp clk_cap hclk clk_cmp clk_cmp hclk hclk clk_cap clk_cap hclk} {
  set_max_delay [get_property [get_clocks $to] period] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
