# Floorplan settings that disagree with the layout

# the bus output on the west edge
set pin_edges [linsert $pin_edges 0 bus_out* west]

# the upper burst buffer mirrored like the lower one
dict set macro_orient u_buf1 MX

# a lane stack narrower than its banks
set lane_stack_width 700.0
