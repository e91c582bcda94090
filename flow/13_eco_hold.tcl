# Shift-mode hold repair after a further ECO round, on its extraction
# The constraints' own loops set from and to at the top level when they are
# read, so the stage names are kept under names of their own.
# HOLD_FROM names the stage that it starts from (default eco2) and HOLD_TO
# the stage that it writes (default eco_hold).

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
source flow/lib/eco.tcl
set hold_from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "eco2"}]
set hold_to [expr {[info exists ::env(HOLD_TO)] ? $::env(HOLD_TO) : "eco_hold"}]
if {[list $hold_from $hold_to] ni {{eco2 eco_hold} {eco3 eco_hold3}}} {
  error "HOLD_FROM and HOLD_TO are '$hold_from' and '$hold_to', not eco2 and eco_hold or eco3 and eco_hold3"
}

# The further rounds delay some registers' clocks (useful skew), which
# takes hold time from the shift paths into them, and repair hold in func
# mode alone. This round repairs shift-mode hold on the round before's
# routes, and routes its own changes.
lassign [shift_hold_repair $hold_from $build/$hold_from.spef] before net_pins_before
set_thread_count $route_threads
eco_reroute $before $net_pins_before {} $hold_to

save_stage $hold_to
