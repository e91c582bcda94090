# Scan flop swap

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/scan.tcl
open_stage floorplan

# swap the flops and enable the functional clock gates
set flops [swap_scan_flops]
set gates [enable_clock_gates]
puts "scan: $flops flops swapped to $scan_flop, $gates clock gates enabled by scan_en"

# report and save
report_design_area
save_stage scan
