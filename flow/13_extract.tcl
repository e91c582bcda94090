# Extraction of a routed stage, the route stage unless EXTRACT_STAGE names
# another, for the ECO round that follows it

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
if {$stage ni {route eco eco2 eco_hold eco3}} {
  error "EXTRACT_STAGE is '$stage', not route, eco, eco2, eco_hold or eco3"
}
open_stage $stage

# extract the routed wires
# Extraction alters the router's patches in the database, which detailed
# routing then refuses, so this session writes the parasitics alone and
# never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
# each corner's copy, with sign-off's capacitance scale (flow/lib/setup.tcl)
write_corner_spefs $build/$stage.spef
