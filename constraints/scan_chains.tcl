# Scan chain domains

# Chains are numbered in this order, so scan_in[0] and scan_out[0] belong to
# the first chain of the first clock listed. The counts follow each domain's
# flop count and are kept fixed so that the constraints and the stitched
# netlist agree.
set scan_domains {
  clk_cap 2
  hclk    1
  clk_cmp 13
}
