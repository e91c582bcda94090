# Second timing ECO round, on the first round's own extraction

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl

# The first round read the nets that it changed from their placement, and
# P14's sign-off then found setup 0.17 ns worse than that round's estimate
# and one pin over the load limit. This round reads every net from the
# extraction of the first round's routes.
eco_open eco $build/eco.spef
report_check_types -max_slew -max_capacitance -max_fanout
set block [ord::get_db_block]
set before [cell_places]
set net_pins_before [net_pins]

# repair inside an incremental route window, and route the changes
global_route -start_incremental
# split leaf clock nets over 150 fF or the fanout limit (flow/13_eco.tcl)
puts "eco: [split_clock_leaves 150 8 sg13g2_buf_8] leaf clock nets split"
# A leaf clock buffer's delay buffer on a short net takes about 0.13 ns at
# the slow corner; the margin keeps 0.05 ns on both sides of the registers.
# A delayed leaf may come 0.25 ns after the tree's latest register: after
# the first round's balance clk_cmp's registers spread over 0.30 ns on the
# extraction (P15), so the spread stays under the 0.6 ns skew target.
lassign [skew_late_leaves u_occ_cmp.u_root 0.13 0.05 0.25] leaves added
puts "eco: $leaves leaf clock nets delayed with $added buffers"
eco_repair eco2 $before
eco_reroute $before $net_pins_before {} eco2

save_stage eco2
