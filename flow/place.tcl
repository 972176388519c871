# viu global placement

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 4_pdn

# Load the constraints and wire models
read_constraints $::env(FUNC_SDC)
load_wire_models
set_routing_layers -signal $signal_layers

# Check what placement relies on
check_macros
check_supplies
check_endpoints $results/5_1_global.unconstrained.rpt

# Buffer the ports
# Every switching port gets a buffer of its own, so the outside drives and
# loads one known pin and the logic behind it can be placed freely.
buffer_ports -inputs -outputs

# Place the cells
global_placement -timing_driven -density $place_density

write_layout 5_1_global
