# viu functional mode

# Core clock and crossing bound
# A speed grade sets both before it reads this file. The bound is the
# shorter functional period in either mode.
if {![info exists clk_period]} {
  set clk_period 1000
  set crossing_bound 1000
}
set fill_clk_period 1250
set scan_enable 0
source [file join [file dirname [info script]] viu_common.sdc]

# Flow stream
set core [at_mean_arrival clk]
set flow_inputs [get_ports {flow_tdata* flow_tuser flow_tvalid}]
set_input_delay {*}$core -max 400 $flow_inputs
set_input_delay {*}$core -min 0 $flow_inputs
set_output_delay {*}$core -max 400 [get_ports flow_tready]
set_output_delay {*}$core -min 0 [get_ports flow_tready]

# Output stream
set out_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max 650 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 650 $out_outputs
set_output_delay {*}$core -min 0 $out_outputs

# Fill streams
set fill [at_mean_arrival fill_clk]
set fill_inputs [get_ports {fill_left_tdata* fill_left_tuser fill_left_tvalid fill_right_tdata* fill_right_tuser fill_right_tvalid}]
set fill_outputs [get_ports {fill_left_tready fill_right_tready}]
set_input_delay {*}$fill -max 500 $fill_inputs
set_input_delay {*}$fill -min 0 $fill_inputs
set_output_delay {*}$fill -max 500 $fill_outputs
set_output_delay {*}$fill -min 0 $fill_outputs

# Unread TLAST inputs
# TLAST has no load, so it is timed from the clock edge itself. A delay
# that counts from a register's clock pin leaves an input without a load
# as an unconstrained endpoint once the tree is built.
set_input_delay -clock clk -max 400 [get_ports flow_tlast]
set_input_delay -clock clk -min 0 [get_ports flow_tlast]
set_input_delay -clock fill_clk -max 500 [get_ports {fill_left_tlast fill_right_tlast}]
set_input_delay -clock fill_clk -min 0 [get_ports {fill_left_tlast fill_right_tlast}]

# Scan ports
# With scan_en at 0 the scan ports carry nothing in this mode. Each still
# gets the specification's 0.4 ns on its own chain's clock, so that the
# ports and the first scan input of each chain are timed. Stitching puts
# the fill_clk chains on ports 13 to 15.
set fill_scan_ports {13 14 15}
for {set index 0} {$index < 16} {incr index} {
  if {$index in $fill_scan_ports} {
    set launch $fill
  } else {
    set launch $core
  }
  set_input_delay {*}$launch -max 400 [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$launch -max 400 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$index\]"]
}
