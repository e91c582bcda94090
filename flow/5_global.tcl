# Global placement

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/floorplan.tcl
source flow/lib/bisect.tcl
source flow/lib/reset.tcl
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

# build the reset trees
# Left to the repairs, clk_cmp's synchronized reset reached the lanes
# through two buf_8 and a chain of seven buf_1, 4.1 ns and 0.4 ns slews
# in the clean rebuild of release 1.0. The tree's nets and buffers are
# kept from the repairs.
foreach instance $reset_trees {
  build_reset_tree $instance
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
