# viu SLVT cells by group

source flow/settings.tcl
source flow/setup.tcl

set stage final
if {[info exists ::env(MEASURE_STAGE)] && $::env(MEASURE_STAGE) ne ""} {
  set stage $::env(MEASURE_STAGE)
}
read_corners
read_db $results/$stage.odb
load_clocked_constraints
estimate_parasitics -placement

# Count the SLVT cells on the worst paths of a group
# A cell on the paths of several groups counts in each.
proc count {label args} {
  set cells {}
  foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 200 -endpoint_path_count 1] {
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      if {[string match *_SL [get_property [get_property $cell liberty_cell] name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  puts [format "slvt_groups: %-30s %5d SLVT cells on its 200 worst paths" $label [dict size $cells]]
}

count "occlusion weights" -to [get_pins -hierarchical lanes*.occlusion.weight*/D]
count "occlusion lookups" -to [get_pins -hierarchical lanes*.occlusion.curve*/D]
count "address unit" -to [get_pins -hierarchical lanes*.address.*/D]
count "blend unit" -to [get_pins -hierarchical lanes*.blend.*/D]
count "ingress" -to [get_pins -hierarchical ingress.*/D]
count "crossbar taps" -to [get_pins -hierarchical lanes*.crossbar.*/D]
count "output TREADY" -from [get_ports out_tready]
count "output stream" -to [get_ports -filter "direction == output" out_*]
puts "slvt_groups: done"
