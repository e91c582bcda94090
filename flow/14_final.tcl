# Fill and final database

source flow/lib/setup.tcl
source flow/config.tcl
source flow/config_layout.tcl
open_stage eco_loop

# fill the rows with plain fill cells
# Decap cells break Metal1 spacing next to some cells, so only fill cells
# go in.
filler_placement $filler_cells
global_connect
check_placement -verbose

# write the database, the DEF for streaming and the scan netlist
save_stage final
write_def $build/final.def
write_verilog $build/final.v
