# Global placement

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/floorplan.tcl
open_stage grid
read_mode func

# fix the bus stages and the clock controllers first, where the floorplan
# puts them
place_bus_stages FIRM
place_clock_controllers FIRM

# place for timing and routability on the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven
foreach {stage flops} [bus_stages] {
  foreach pair $flops {
    [lindex $pair 1] setPlacementStatus PLACED
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# repair setup on the placed wires of the functional mode
# Capture mode times the same paths through the same controllers, so one
# mode serves both. The repair runs before the chains are stitched, because
# a buffer that it puts on a flop's output would otherwise sit in a chain.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# connect the supplies of the buffers that placement and repair added
global_connect

report_design_area
save_stage global
