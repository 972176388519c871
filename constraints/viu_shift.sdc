# viu scan shift mode

set clk_period 10000
if {![info exists crossing_bound]} {
  set crossing_bound 1000
}
set fill_clk_period 10000
set scan_enable 1
source [file join [file dirname [info script]] viu_common.sdc]

# Core ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {flow_tdata* flow_tuser flow_tvalid out_tready}]
set core_outputs [get_ports -filter "direction == output" {flow_* out_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fill ports
set fill [at_mean_arrival fill_clk]
set fill_inputs [get_ports {fill_left_tdata* fill_left_tuser fill_left_tvalid fill_right_tdata* fill_right_tuser fill_right_tvalid}]
set fill_outputs [get_ports {fill_left_tready fill_right_tready}]
set_input_delay {*}$fill -max 4000 $fill_inputs
set_input_delay {*}$fill -min 0 $fill_inputs
set_output_delay {*}$fill -max 4000 $fill_outputs
set_output_delay {*}$fill -min 0 $fill_outputs

# Unread TLAST inputs
# As in mode func, TLAST is timed from the clock edge, since it has no load.
set_input_delay -clock clk -max 4000 [get_ports flow_tlast]
set_input_delay -clock clk -min 0 [get_ports flow_tlast]
set_input_delay -clock fill_clk -max 4000 [get_ports {fill_left_tlast fill_right_tlast}]
set_input_delay -clock fill_clk -min 0 [get_ports {fill_left_tlast fill_right_tlast}]

# Scan ports
# Each chain stays in one clock domain, and stitching puts the fill_clk
# chains on ports 13 to 15. Each port gets the tester's budget on its own
# chain's clock.
set fill_scan_ports {13 14 15}
for {set index 0} {$index < 16} {incr index} {
  if {$index in $fill_scan_ports} {
    set launch $fill
  } else {
    set launch $core
  }
  set_input_delay {*}$launch -max 4000 [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$launch -max 4000 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$index\]"]
}
