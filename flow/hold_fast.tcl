# viu hold repair at FF alone

source flow/settings.tcl
source flow/setup.tcl

# Read the fast corner alone
# With both corners loaded, the fast scene times port paths from another
# launch arrival, and the ECO stage passed paths that miss hold at FF.
define_corners fast
read_libraries FF fast
read_layout 8_skew

# Load the constraints on the built tree
load_clocked_constraints
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)

# Time hold on extracted wires
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/8_hold_before.spef
read_spef $results/8_hold_before.spef
puts "hold: at FF alone, before the repair"
report_checks -path_delay min -group_path_count 5 -format end
set hold [worst_slack -min]
puts [format "hold: worst hold slack %.2f ps" $hold]

# Keep the database as it stands when hold is met
# The copy leaves the layout bit for bit as the stage before wrote it.
if {$hold >= 0} {
  puts "hold: met at FF, the layout is kept as it stands"
  file copy -force $results/8_skew.odb $results/8_hold.odb
  file copy -force $results/8_skew.def $results/8_hold.def
  exit
}

# Note every cell as it stands
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair hold
# Setup is not timed in this session, so the check after this stage times
# it at SS on the result.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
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
puts "hold: $changed cells added or changed, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets in detail
file delete -force $results/8_hold_drc.rpt
detailed_route -output_drc $results/8_hold_drc.rpt -verbose 1
set channel [open $results/8_hold_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/8_hold_antenna.rpt]
puts "hold: $violations router violations, $antennas antenna violations"

# Check hold on extracted wires again
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/8_hold_after.spef
read_spef $results/8_hold_after.spef
puts "hold: at FF alone, after the repair"
report_checks -path_delay min -group_path_count 5 -format end
set hold [worst_slack -min]
puts [format "hold: worst hold slack %.2f ps" $hold]

write_layout 8_hold

if {$violations > 0 || $antennas > 0} {
  error "the hold repair left $violations router violations and $antennas antenna violations"
}
if {$hold < 0} {
  error "the hold repair left a hold slack of $hold ps at FF"
}
