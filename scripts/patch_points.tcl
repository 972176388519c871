# viu group slack and patch points

source flow/settings.tcl
source flow/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage [setting MEASURE_STAGE 5_3_detail]
set reports [setting MEASURE_REPORTS $results/reports]
file mkdir $reports
set database $results/$stage.odb
if {![file readable $database]} {
  puts "patch_points: FAIL there is no database $database"
  exit 1
}

# Time the stage as placement does
# A stage before the tree is timed with ideal clocks, a later one on the
# built tree.
read_corners
read_db $database
if {[string match {[0-5]_*} $stage]} {
  read_constraints $::env(FUNC_SDC)
  load_wire_models
  estimate_parasitics -placement
} else {
  load_clocked_constraints
  set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
  set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)
  estimate_parasitics -placement
}

# Find the worst path of a group
set missing 0
proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

proc line {label found} {
  if {$found eq ""} {
    puts "patch_points: FAIL no path for $label"
    incr ::missing
    return
  }
  lassign $found slack from to
  puts [format "patch_points: %-44s %8.1f ps  %s -> %s" $label $slack $from $to]
}

# Report the worst slack of each group
puts "patch_points: worst setup slack of each group at $stage, SS"
line "occlusion weights" [worst -to [get_pins -hierarchical lanes*.occlusion.weight*/D]]
line "occlusion lookups" [worst -to [get_pins -hierarchical lanes*.occlusion.curve*/D]]
line "macro read data" [worst -through [get_pins -hierarchical *.sram.macro/rd_out*]]
line "address unit" [worst -to [get_pins -hierarchical lanes*.address.*/D]]
line "crossbar taps" [worst -to [get_pins -hierarchical lanes*.crossbar.*/D]]
line "macro address and enables" [worst -to [get_pins -hierarchical {*.sram.macro/addr_in* *.sram.macro/ce_in *.sram.macro/we_in}]]
line "macro write data" [worst -to [get_pins -hierarchical *.sram.macro/wd_in*]]
line "blend unit" [worst -to [get_pins -hierarchical lanes*.blend.*/D]]
line "ingress" [worst -to [get_pins -hierarchical ingress.*/D]]
line "whole block" [worst]

# Rank the view select's patch points
# Each point is a register whose next value or output the select can force.
# A point's slack is that of the worst path into its D pins or out of its
# output, over the three lanes.
puts "patch_points: view select patch points by slack"
set points {}
proc point {label args} {
  set found [worst {*}$args]
  if {$found eq ""} {
    puts "patch_points: FAIL no path for $label"
    incr ::missing
    return
  }
  lappend ::points [concat [list $label] $found]
}
point "ramp at G, output" -from [get_pins -hierarchical ingress.group_ramp*/CLK]
point "ramp_g1, next value" -to [get_pins -hierarchical lanes*.occlusion.ramp_g1*/D]
point "ramp_complement_g1, next value" -to [get_pins -hierarchical lanes*.occlusion.ramp_complement_g1*/D]
point "ramp_g1, output" -from [get_pins -hierarchical lanes*.occlusion.ramp_g1*/CLK]
point "ramp_complement_g1, output" -from [get_pins -hierarchical lanes*.occlusion.ramp_complement_g1*/CLK]
point "curve_left_g1, output" -from [get_pins -hierarchical lanes*.occlusion.curve_left_g1*/CLK]
point "curve_right_g1, output" -from [get_pins -hierarchical lanes*.occlusion.curve_right_g1*/CLK]
point "weight_left_g2, output" -from [get_pins -hierarchical lanes*.occlusion.weight_left_g2*/CLK]
point "weight_right_g2, output" -from [get_pins -hierarchical lanes*.occlusion.weight_right_g2*/CLK]
point "weight_right_g2 bit 0, next value" -to [get_pins -hierarchical {lanes*.occlusion.weight_right_g2[0]*/D}]
point "ramp_out, output" -from [get_pins -hierarchical lanes*.occlusion.ramp_out*/CLK]
point "blend G+3 registers, next value" -to [get_pins -hierarchical lanes*.blend.*_g3*/D]
set rank 0
foreach entry [lsort -real -decreasing -index 1 $points] {
  lassign $entry label slack from to
  puts [format "patch_points: %2d %-34s %8.1f ps  %s -> %s" [incr rank] $label $slack $from $to]
}

if {$missing > 0} {
  puts "patch_points: FAIL $missing groups or points have no path"
  exit 1
}
puts "patch_points: done"
