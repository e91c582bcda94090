# Functional constraints without hclk, so the host domain has no clock

create_clock -name clk_cmp -period 8.695 [get_ports clk_cmp]
create_clock -name clk_cap -period 12.207 [get_ports clk_cap]

# hold the test controls as in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
