# viu timing ECO on the routed layout

source flow/settings.tcl
source flow/setup.tcl
read_corners {slow fast}
read_layout 7_route

# Load the constraints on the built tree
load_clocked_constraints
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)

# Time on extracted wires
# The rules hold one process model, so both corners read the same
# parasitics, as the sign-off timing does.
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_both $results/8_eco_before.spef
puts "eco: before the repair"
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -format end

# Note every cell as it stands
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair hold on the extracted wires
# The routing repair aims at its margin on estimated wires, and the
# extracted ones can leave a port path a few ps short at FF. Only hold is
# repaired, and setup keeps its margin.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells were added, resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added or changed, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets in detail
file delete -force $results/8_eco_drc.rpt
detailed_route -output_drc $results/8_eco_drc.rpt -verbose 1
set channel [open $results/8_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/8_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# Check the result on extracted wires
extract_both $results/8_eco_after.spef
puts "eco: after the repair"
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
set hold [worst_slack -min]
set setup [worst_slack -max]
puts [format "eco: worst hold slack %.2f ps, worst setup slack %.2f ps" $hold $setup]

write_layout 8_eco

if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations router violations and $antennas antenna violations"
}
if {$hold < 0 || $setup < 0} {
  error "the ECO left negative slack: hold $hold, setup $setup"
}
