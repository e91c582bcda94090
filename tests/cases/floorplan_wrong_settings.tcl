# Floorplan settings that disagree with the layout

# the bus output on the west edge
set pin_edges [linsert $pin_edges 0 bus_out* west]

# the upper burst buffer mirrored like the lower one
dict set macro_orient u_buf1 MX

# the lanes given each other's banks
set lane_banks {u_bank2 u_bank1 u_bank0}
