# Detailed placement

source flow/lib/setup.tcl
source flow/config.tcl
open_stage stitch

# legalize and check
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
# flow/mirror.tcl mirrors the cells in a session of its own
save_stage detail_legal
