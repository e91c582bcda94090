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
eco_repair eco2
eco_reroute $before $net_pins_before {} eco2

save_stage eco2
