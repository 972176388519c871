# viu port register clock delay on the routed layout

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 8_eco

# Keep the database as it stands where the settings name no register
# The copy leaves the layout bit for bit as the ECO stage wrote it.
if {![info exists port_clock_delay] || [llength $port_clock_delay] == 0} {
  puts "port_skew: no register named, the layout is kept as it stands"
  file copy -force $results/8_eco.odb $results/8_skew.odb
  file copy -force $results/8_eco.def $results/8_skew.def
  exit
}

# Load the constraints on the built tree
load_clocked_constraints
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)

# Time on extracted wires, without derates, as clock arrivals are compared
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract $results/8_skew_before.spef
unset_timing_derate

# Read the late arrival of the rising clock edge at a register
proc arrival {name} {
  with_output_to_variable text [list report_arrival -digits 1 [get_pins $name/CLK]]
  if {![regexp {\(\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival of a rising clock edge at $name/CLK"
  }
  return $late
}

# Put a buffer of its own ahead of each named register's clock pin
# The settings name the port registers that the sign-off reads too far
# ahead of the mean, each with its reason.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $write_delay_buffer]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set early [dict create]
global_route -start_incremental
set added 0
foreach name $port_clock_delay {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "there is no register $name"
  }
  dict set early $name [arrival $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master port_clock_delay_$added]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block port_clock_delayed_$added]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  incr added
}

# Legalize the buffers and take the wires off every net that they touch
detailed_placement
check_placement -verbose
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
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
puts "port_skew: $added buffers added, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets in detail
file delete -force $results/8_skew_drc.rpt
detailed_route -output_drc $results/8_skew_drc.rpt -verbose 1
set channel [open $results/8_skew_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/8_skew_antenna.rpt]
puts "port_skew: $violations router violations, $antennas antenna violations"

# Report each register's clock before and after on extracted wires
extract $results/8_skew_after.spef
unset_timing_derate
dict for {name late} $early {
  puts [format "port_skew: %s clocked at %.1f ps at SS, %.1f ps before the buffer" $name [arrival $name] $late]
}

write_layout 8_skew

if {$violations > 0 || $antennas > 0} {
  error "the clock delay left $violations router violations and $antennas antenna violations"
}
