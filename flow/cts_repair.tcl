# viu timing repair on the clock tree

source flow/settings.tcl
source flow/setup.tcl
read_corners {slow fast}
read_layout 6_2_reorder

# Time on the built tree with clock wires on M5
load_clocked_constraints
set_routing_layers -signal $signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the tree and the repairs
detailed_placement
check_placement -verbose
global_connect

# Check the clocked design
check_supplies
check_endpoints $results/6_cts.unconstrained.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_design_area

write_layout 6_cts
