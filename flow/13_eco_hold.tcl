# Shift-mode hold repair after the second ECO round, on its extraction

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/eco.tcl

# The second round delays some registers' clocks (useful skew), which
# takes hold time from the shift paths into them, and repairs hold in func
# mode alone. This round repairs shift-mode hold on the second round's
# routes, and routes its own changes.
lassign [shift_hold_repair eco2 $build/eco2.spef] before net_pins_before
set_thread_count $route_threads
eco_reroute $before $net_pins_before {} eco_hold

save_stage eco_hold
