# Standalone func constraints with clk_cmp's setup uncertainty raised
source views/parsley_uba_func.sdc
set_clock_uncertainty -setup 0.400 [get_clocks clk_cmp]
