# A further timing ECO round, on the extraction of the round before
# The constraints' own loops set from and to at the top level when they are
# read, so the stage names are kept under names of their own (a first
# version wrote eco3.odb as hclk.odb).
# ECO_FROM names the stage that it starts from (default eco, the first
# round) and ECO_TO the stage that it writes (default eco2).

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/eco_trim.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco2"}]
if {[list $eco_from $eco_to] ni {{eco eco2} {eco_hold eco3}}} {
  error "ECO_FROM and ECO_TO are '$eco_from' and '$eco_to', not eco and eco2 or eco_hold and eco3"
}

# The round before read the nets that it changed from their placement, and
# P14's sign-off then found setup 0.17 ns worse than that round's estimate
# and one pin over the load limit. This round reads every net from the
# extraction of the round before's routes.
eco_open $eco_from $build/$eco_from.spef
report_check_types -max_slew -max_capacitance -max_fanout
set block [ord::get_db_block]
set before [cell_places]
set net_pins_before [net_pins]

# repair inside an incremental route window, and route the changes
global_route -start_incremental
set trimmed 0
foreach clock {clk_cmp clk_cap} {
  incr trimmed [trim_late_groups $clock [trunk_groups $clock] 0.03]
}
# read the extraction again after a trim
# Taking buffers out left the parasitics of the round's extraction in a
# state that repair_design refused (EST-0104) in run W2's second round.
if {$trimmed} {
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner [corner_spef $build/$eco_from.spef $corner]
  }
}
# split leaf clock nets over 150 fF or the fanout limit (flow/13_eco.tcl)
puts "eco: [split_clock_leaves 150 8 $clock_split_buffer $eco_to] leaf clock nets split"
# A leaf clock buffer's delay buffer on a short net takes about 0.13 ns at
# the slow corner; the margin keeps 0.05 ns on both sides of the registers.
# A delayed leaf may come 0.45 ns after the tree's mean arrival. In run E2
# the bound was 0.25 ns after the latest register, which on P15's first
# round lay 0.19 ns after the mean; the mean does not grow from round to
# round as the latest does. Sign-off read clk_cmp's spread 0.42 ns in P15,
# so a delayed leaf may take it past the 0.6 ns skew target: setup slack,
# which sign-off holds, is taken first. No delayed register may come
# later than 2.6 ns, 0.1 ns inside the specification's 2.7 ns insertion
# delay: in probe X8c the delayed leaves took clk_cmp's insertion to
# 3.629 ns.
lassign [skew_late_leaves u_occ_cmp.u_root 0.13 0.05 0.45 2.6 $eco_to] leaves added
puts "eco: $leaves leaf clock nets delayed with $added buffers"
eco_repair $eco_to $before
eco_reroute $before $net_pins_before {} $eco_to

save_stage $eco_to
