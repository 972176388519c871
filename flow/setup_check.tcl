# viu setup check at SS after the hold repair

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 8_hold

# Load the constraints on the built tree
load_clocked_constraints
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)

# Time setup on extracted wires
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/8_hold_setup.spef
read_spef $results/8_hold_setup.spef
report_checks -path_delay max -group_path_count 5 -format end
set setup [worst_slack -max]
puts [format "setup_check: worst setup slack %.2f ps at SS" $setup]
if {$setup < 0} {
  error "the hold repair left a setup slack of $setup ps at SS"
}
