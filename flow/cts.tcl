# viu clock tree

source flow/settings.tcl
source flow/setup.tcl
read_corners {slow fast}
read_layout 5_3_detail

# Load the constraints and wire models
read_constraints $::env(FUNC_SDC)
load_wire_models
set_routing_layers -signal $signal_layers -clock $route_clock_layers

# Estimate clock wires on M5
# The platform's clock value is close to three times the resistance of M5,
# where the router puts the tree's long wires.
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees of clk and fill_clk
# Branches behind the clock gates are balanced against the ungated ones,
# and the eight macro clock pins are sinks of the register tree. A trial
# that took them off and hung them on register leaves afterwards clocked
# them 150 ps late, since each pin loads as much as fifty registers.
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from, and the slew aim leaves room under the clock
# pin limit at the typical corner.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Save the tree for the scan reorder
# The chains are stitched again by clock leaf before any hold repair, so
# this stage stops at the tree.
write_layout 6_1_tree
