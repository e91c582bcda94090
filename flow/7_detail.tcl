# Detailed placement

source flow/lib/setup.tcl
source flow/config.tcl
open_stage stitch

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
save_stage detail
