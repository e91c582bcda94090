# Functional constraints with a clock-path slew limit that both trees miss

source constraints/func.sdc

# limit the clock-path slew to 20 ps, which nearly every pin of either tree exceeds
set_max_transition -clock_path 0.020 [get_clocks {clk_cmp clk_cap}]
