# viu synthesis

array set setting $argv
foreach name {top lanes files kit vt sdc helper out threads} {
    if {![info exists setting($name)]} {
        error "synth.tcl: no value for $name"
    }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# Read the slow corner, macro last
# The first library sets the time unit, so the standard cells (ps) go ahead
# of the macro (ns).
set library $setting(kit)/lib/NLDM
foreach vt $setting(vt) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}

# Read the port driver's library, barred from use
# The constraints drive every input with BUFx4_ASAP7_75t_R, which only the
# RVT library holds.
read_liberty -dont_use *_ASAP7_75t_R $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read every memory of the kit
# A memory that the kit set-up withdrew then fails to link.
foreach memory [lsort [glob $library/fakeram*.lib]] {
    read_liberty $memory
}

# Bar the cells that layout and scan cannot take
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the
# floorplan. The weak xp and x1p cells are barred as in the platform.
# FAx1 has V1 cuts in its pins, and the router's vias beside them break the
# deck's V1 corner spacing, which the technology LEF does not state.
set_dont_use {DFFHQx4_ASAP7* SDF* *xp*_ASAP7* *x1p*_ASAP7* FAx1_ASAP7*}

# Read the RTL
set sources {}
set includes {}
set list [open $setting(files)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes $folder
    } else {
        lappend sources $line
    }
}
close $list
set read_options [list -top $setting(top) -define VIU_LANES=$setting(lanes)]
foreach folder [lsort -unique [concat $includes [lmap file $sources {file dirname $file}]]] {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources
puts "synth.tcl: $setting(top) with LANES=$setting(lanes), [llength $sources] files, $setting(vt)"

# Set the layout figures that a speed grade changes
# The share of the period to aim at and the price of leaky thresholds
# decide where SLVT cells go.
if {[info exists setting(figures)]} {
    set_layout_estimate -figures $setting(figures)
}

# Keep registers as written
# Sign-off pairs the netlist's registers with the RTL's, so none may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
# A speed grade's constraints read the block's from the folder above.
set sdc_root [file normalize [file join [file dirname $setting(sdc)] ..]]
read_sdc -read_dir $setting(helper) -read_dir $sdc_root $setting(sdc)

# Time the ports from the registers' clock edge
# Port budgets count from the mean clock arrival at the registers. A zero
# latency keeps synthesis from charging its estimate of the clock tree to
# the outputs and crediting it to the inputs.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/viu.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
puts "synth.tcl: netlist $out/viu.v"
