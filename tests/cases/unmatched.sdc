# Functional constraints with a port name that matches nothing

source constraints/func.sdc

# bus_output does not exist, so check_constraints must stop here
set_output_delay -clock clk_cap -max 6.1 [get_ports bus_output*]
