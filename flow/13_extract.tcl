# Extraction of the routed design

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage route

# extract the routed wires
# Extraction alters the router's patches in the database, which detailed
# routing then refuses, so this session writes the parasitics alone and
# never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
