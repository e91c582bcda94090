# PARSLEY-UBA layout settings, from the clock tree on

# clock tree
# Liberty allows a fanout of 8 on clocks too, so the leaf clusters hold 8
# sinks at most.
# The tree is estimated on Metal4 and Metal5 and routed on them alone. Routed
# on Metal3 to Metal5 as well, with the platform's layer values (twice
# Metal5's capacitance per um on Metal3 and Metal4), the first trees'
# branches came 1.5 ns apart at global route.
# The clock wire values are the mean of the two layers' values fitted on P11
# (0.180 fF/um and 0.495 ohm/um, against the platform's 0.126 and 0.658),
# so the buffer distances below were chosen on lighter wires.
set clock_layers {Metal4 Metal5}
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 100
# A leaf buffer further than this from its sinks' centroid is moved to it
# (flow/lib/clock.tcl, center_leaf_drivers).
set clock_leaf_distance 50
# Repeaters 150 um apart put 20 buffer stages between the mux and a leaf.
# At 400 um the first tree had 8, but a branch buffer drove 16 leaf
# buffers through unbuffered branch points, twice the limit, so every
# branch point further than branch_distance from its parent gets a buffer.
# A buffer stage costs 0.12 to 0.15 ns at the slow corner and 400 um of
# Metal5 about 20 ps, so the trunks get a repeater every 1,000 um only.
set clock_buffer_distance 1000
set clock_branch_distance 50
# The tree builder can clock the SRAMs early by their inner clock delay,
# but the timer reads every SRAM arc at the clock pin and the read paths
# are budgeted with balanced clocks. An early SRAM clock would also take
# the same time from the writes into it and count in the skew, so the SRAM
# clock pins are balanced with the registers'.
set clock_macros_early 0
# clk_cmp spans the core from a pin on the north edge. Its ungated sinks
# and register-file gates, about 1,900 and 97, go to 3 regions of 7 parts
# of 3 groups, and its seven domain gates hang on the root and branch
# buffers with trunks of their own (flow/lib/clock.tcl, build_trunk).
# clk_cap's trunk splits its sinks into 8 regions of 4 groups, about 39
# sinks a group. No trunk buffer drives more than the fanout limit. The
# trunk wires keep the default width and spacing (see flow/8_cts.tcl).
set clock_trunks {clk_cmp {3 7 3} clk_cap {8 4}}
set clock_tap_buffer sg13g2_buf_16
# Below their taps, the groups get leaf buffers of at most 8 sinks each,
# at the centroid of their clock pins, in place of the tree builder's
# levels (run D: six levels of 0.10 to 0.12 ns each at the slow corner,
# on nets of 40 to 80 fF, below each tap of clk_cmp's first trunk).
set clock_trunk_leaves {clk_cmp 8 clk_cap 8}
set clock_leaf_buffer sg13g2_buf_8
# A group takes more leaves, as the tap's fanout allows, while one of its
# leaves spans more than this (half-perimeter of its clock pins' box).
set clock_leaf_span 200
# An outlier of a wider leaf moves to a leaf of its domain with room whose
# sinks' centroid lies within this distance.
set clock_leaf_reach 150
# With none, it takes a new leaf on the tap of the nearest leaf of its
# domain within this distance whose tap has room.
set clock_tap_reach 300
# A group may grow to 56 sinks, so that the trunk's cuts can fall in a
# gap of 40 um or more between sinks, such as an SRAM row, rather than at
# the balanced count (flow/lib/bisect.tcl, bisect_sinks). Seven leaves of
# eight leave its tap room for an eighth leaf where one would span across a
# bank. At 64, W2's full groups 37 and 38 each held a leaf over both sides
# of u_bank0.
set clock_group_capacity 56
# the kit's fanout limit, which each trunk and leaf buffer keeps
set clock_fanout 8
# A domain's taps are filled to this share of a group's capacity, so that
# the cuts can follow the gaps between its sinks.
set clock_domain_fill 0.5
# A register-file gate drives this many registers itself, and more through
# leaf buffers of this many each.
set clock_gate_direct 8
set clock_gate_buffer sg13g2_buf_16
# A register-file gate weighs as many sinks as it clocks in the trunk's
# cuts, so that the gates of one register file spread over several parts:
# at a weight of 8, 26 gates were left over for the taps in probe X11, and
# each such tap's own registers came 0.4 to 0.5 ns before its gates'.
set clock_gate_weight 32
set clock_cut_gap 40
# Register loops whose every path is near the period share one tap, so
# that the derate on the clock paths below their common point counts on
# their leaves alone. In run F the square root's remainder loop
# (u_scalar.root_rest from radicand[30]) spread over two parts of region 2,
# each behind five balancing buffers, and the derate on 1.2 ns of clock
# path on each side took 0.12 ns of its -0.138 ns. The patterns match cell
# names without escapes; radicand's lower bits only shift.
set clock_loops {
  {^u_cmp\.u_scalar\.(root|root_rest)\[[0-9]+\]|^u_cmp\.u_scalar\.radicand\[(28|29|30|31)\]}
}
# Trunk nets keep to Metal4 and Metal5, so a net whose vertical run would
# cross an SRAM goes round it through repeaters at the detour's corners,
# and a leg longer than this gets repeaters along it (clock_feed).
set clock_trunk_span 900
# the buffer that splits a leaf clock net in the routed ECO (flow/13_eco.tcl)
set clock_split_buffer sg13g2_buf_16
# A group whose latest register is more than half a buffer stage early gets
# a buffer in front of its tap.
set clock_delay_buffer sg13g2_buf_4
set clock_balance_tolerance 0.07
set clock_balance_rounds 6
set clock_balance_overshoot 0.02

# Leaves more than this below the clock's latest register get delay
# buffers after the trunk's balancing, about one buf_4 stage.
set clock_leaf_margins {clk_cmp 0.12}

# scan_clk's delay into the hclk tree (see 9_hold_shift.tcl)
set hclk_delay_cell sg13g2_dlygate4sd3_1
set hclk_delay_cells_max 8

# timing repair after the tree
# The sign-off corners are timed one at a time, so the repair keeps a
# small margin on each side.
set setup_margin 0.05
set hold_margin 0.03
# The setup repair on the placement after the tree keeps a wider margin,
# because a path loses about 0.27 ns from there to sign-off, to routed
# wires, the ECO's balancing buffers and the derate on them. In run F the
# square root's remainder loop (u_scalar.root_rest[0] from radicand[30])
# had +0.13 ns there and -0.138 ns at sign-off, and no later round could
# size it on the extraction. At 0.3 ns the next stage's global router
# stopped on a net of its own repair (GRT-0183, probe Z1).
set repair_setup_margin 0.4
# In P11b the functional ECO and its reroute after the shift repair moved
# shift hold from 0.030 to -0.027 ns at the fast corner, and shift is not
# repaired again after them, so its repair keeps a wider margin.
set shift_hold_margin 0.10

# global route
# Repair on the guides keeps a margin on slew and load, in percent, for the
# change from guides to routed wires. On P11, with the fitted layer values,
# the routed slew and load of 95% of the nets over 100 fF or 0.5 ns came
# within 1.23 times their guide figures, and of the 200 worst setup nets
# within 1.25 times, so 20% covers them. The record "RC fit on P11's
# extraction" derives it.
set groute_slew_margin 20
set groute_cap_margin 20
# The routed ECO repairs on the extraction, but its own reroute and the
# hold buffers change routes again, so it keeps the same load margin. Its
# setup repair only sizes, and in P13 the worst path kept an xnor2_1 (one
# size in the kit) driving 0.18 pF at a 2.3 ns transition, 1.8 ns of that
# path, so every net over half the slew limit is buffered.
set eco_slew_margin 50
set eco_cap_margin 20
# The placement wire values read a round's changed nets low against the
# extraction of their routes, since the routes go round the macros: on run
# B's second and third rounds the extracted wire capacitance of the changed
# nets over 30 fF was 1.50 and 1.57 times the estimate in sum (median 1.27
# and 1.58, a tenth of them over 3.4 times). The setup repair reads them at
# the sum's ratio, rounded up; on run B's third round that took the
# extraction from -0.156 to -0.028 ns (record "ECO estimate of changed
# nets").
set eco_wire_scale 1.6
# A net that is still over a limit after that repair is driven through
# this buffer, placed beside its driver (flow/lib/eco.tcl).
set eco_drive_buffer sg13g2_buf_8
# the most loads that one such buffer takes, the Liberty's default fanout limit
set eco_buffer_fanout 8
# Metal2 and Metal3 carry most pins and the grid's via stacks, so the
# router keeps more of their tracks free.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# detailed route
set route_threads 8

# finishing
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# settings of an experiment, on top of these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
