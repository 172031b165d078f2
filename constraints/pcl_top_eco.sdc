# Read after pcl_top.sdc in every mode. That file makes the clocks and gives every port, these
# included, its driving cell and load.
source /opt/signoff/sdc.tcl

# ring node address straps
# The chip ties each bit, and the value changes only while ring_rst_n is asserted. The straps are
# still timed as ring inputs with the ring budget, which a tie meets, so they need no exception.
set node_address [get_ports {ring_node_address*}]
set ring_period [get_property [get_clocks ring_clk] period]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $node_address
set_input_delay {*}$ring -min 0 $node_address
