# viu detailed placement

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 5_2_stitch

# Load the constraints and wire models
read_constraints $::env(FUNC_SDC)
load_wire_models
set_routing_layers -signal $signal_layers

# Repair slew, load and setup on placement estimates
# This also gives scan_en its buffer tree now that every scan flop hangs on it.
# A grade that sets a placement margin keeps that slack in hand for the
# tree and the wires to come.
estimate_parasitics -placement
repair_design
if {$place_setup_margin > 0} {
  repair_timing -setup -setup_margin $place_setup_margin
} else {
  repair_timing -setup
}

# Legalize the cells
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Check the placed design
check_macros
check_supplies
check_endpoints $results/5_3_detail.unconstrained.rpt
report_design_area

write_layout 5_3_detail
write_verilog $results/5_3_detail.v
