# Parasitics of the final layout

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/handoff.tcl
read_final

# extract with the flow's rules, as the route stage's extraction does
# Extraction alters the router's patches in the database, so this session
# writes the parasitics alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/parsley_uba.spef
puts "handoff: wrote $handoff/parsley_uba.spef"
# each corner's copy, with sign-off's capacitance scale (flow/lib/setup.tcl)
write_corner_spefs $handoff/parsley_uba.spef
puts "handoff: wrote each corner's copy"
