# PARSLEY-UBA limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the planned 32,000 cells: synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_cmp"
modes = ["func", "capture", "shift"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_cap"
modes = ["func", "capture", "shift"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Stream and descriptor on clk_cap
[[timing.port]]
name = ["s_axis_*", "desc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 6.1]

# Spectrum-analyzer bus on clk_cap
[[timing.port]]
name = ["bus_in*", "bus_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["func", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 9.0]

# Interrupt
[[timing.port]]
name = ["irq"]
modes = ["func", "capture"]
output_ns = [0.0, 8.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: a 512-symbol burst with a 128-symbol preamble within 10,000 compute cycles at three lanes, scaled by 3/LANES
[[goal]]
figure = "burst_cycles_at_three_lanes"
value = "bench_cycles * bench_lanes / 3.0"
max = 10000

# Outline at RTL freeze: 1.6:1 with the long side east-west at 52% starting utilization (die 2,657.28 x 1,659.42 um)
[[goal]]
figure = "die_area_um2"
max = 4410000
