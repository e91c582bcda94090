# Global placement

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/floorplan.tcl
open_stage grid
read_mode func

# fix the bus stages first, where the floorplan puts them
place_bus_stages FIRM

# place for timing and routability on the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven
foreach {stage flops} [bus_stages] {
  foreach pair $flops {
    [lindex $pair 1] setPlacementStatus PLACED
  }
}

# connect the supplies of the buffers that timing-driven placement kept
global_connect

report_design_area
save_stage global
