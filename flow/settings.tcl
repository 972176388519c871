# viu flow settings

# Macros
# A bank's macros stack in one column, named by their wrapper instances
# from south to north.
set macro_cell fakeram_256x128
set macro_stack 1
set macro_stack_order {macro}

# Floorplan
set core_utilization 0.54
set core_aspect 1.5
set core_margin 1.08
set macro_halo 2.0
set channel_floor 12.0
set fill_strip_height 14.0
set pin_corner_keepout 4.0

# Routing layers
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set rail_width 0.018
set strap_layer_upper M9
set strap_layer_lower M8
set strap_width 1.6
set strap_gap 1.6
set macro_strap_width 0.12
set macro_strap_pitch 4.0
set macro_lower_pitch 10.0
set stack_cut_pitch 0.078
set upper_cut_pitch 0.114
set stack_columns 4
set macro_stack_rows 6

# Taps
set tap_distance 25

# Cell libraries
set cell_groups {INVBUF SIMPLE AO OA SEQ}
set cell_vt LVT

# Placement
set place_density 0.65
set place_setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Scan
set scan_chains 16
set scan_fill_ports {13 14 15}
set asynchronous_inputs {rst_n fill_rst_n}

# Drop estimate
set supply_voltage 0.63
set estimate_activity 0.1
set macro_power 0.006
array set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 60
set setup_margin 10
set hold_margin 5

# Macro clocks
# The early macro clock of releases 1.1 to 1.8 left two macros of the
# release 1.9 layout short of the target, one kept on a late net by the
# setup floor, and their write data took 1,148 hold buffers. The macros
# stay on their leaves, and the write data is clocked later, as for the
# spare-cell base, with its target.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_hold_target 35
set macro_setup_floor 50
set macro_hold_fix late_write_data
set write_delay_buffer BUFx4f_ASAP7_75t_L
set write_delay_name write_clock_delay
set write_delay_limit 8

# Routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_layer_adjustments {M1-M7 0.25}

# Spare cells
# Only a base for metal-only changes has spare clusters. Scan flops named by
# the pattern with a tied clock are spares and join no chain.
set spare_clusters 0
set spare_pattern spare_*

# Timing ECO
set eco_hold_margin 5

# Finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Derivative settings
# A derivative of the block names a file of its own settings, which
# replace those above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
