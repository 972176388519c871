# viu view select metal-only ECO on the routed spare-cell base

source flow/settings.tcl
source flow/setup.tcl
read_corners {slow fast}
read_db $::env(ECO_START)
source $::env(ECO_PATCH)

load_clocked_constraints
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the touched paths on extracted wires
# Both corners read the one set of extracted parasitics, as sign-off does.
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_touched {label} {
  set groups [list \
    "ramp shares at G+1" [get_pins -quiet {lanes*occlusion.ramp_g1*/D lanes*occlusion.ramp_complement_g1*/D}] \
    "blend at G+3" [get_pins -quiet {lanes*blend.*_g3*/D}] \
    "configuration registers" [get_pins -quiet {strip_config.*/D}]]
  puts "eco: $label"
  foreach {name pins} $groups {
    if {[llength $pins] == 0} {
      error "no pins for $name"
    }
    set setup [lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $pins -sort_by_slack -group_path_count 1] 0]
    puts [format "eco: %-26s setup %7.1f ps (%s), hold %6.1f ps (%s)" $name \
      [expr {[$setup slack] * 1e12}] [get_full_name [$setup endpoint]] \
      [expr {[$hold slack] * 1e12}] [get_full_name [$hold endpoint]]]
  }
  puts [format "eco: %s, worst setup slack %.2f ps, worst hold slack %.2f ps" $label \
    [worst_slack -max] [worst_slack -min]]
}

extract_both $results/eco_before.spef
report_touched "before the change"

# Note every cell and every net's wiring as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Escape the brackets of a name as the database holds them
proc stored {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [stored $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [stored $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [stored $name]]
  if {$inst eq "NULL"} {
    error "there is no cell $name"
  }
  return $inst
}

# Take a spare off its ties
# Its signal pins leave the tie nets, which are routed again without them.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    touch $net
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

proc join_pin {inst pin name} {
  set net [find_net $name]
  touch $net
  [$inst findITerm $pin] connect $net
}

# Wire the spare gates
set used {}
foreach entry $eco_gates {
  lassign $entry name pins
  set inst [find_inst $name]
  free_spare $inst
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
  lappend used $inst
}
puts "eco: [llength $used] spare gates wired"

# Move the forced pins onto the patch
foreach move $eco_moves {
  lassign $move name pin net
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  touch [find_net $net]
  $iterm connect [find_net $net]
}
puts "eco: [llength $eco_moves] cell pins moved onto the patch"

# Clock the select registers from the nearest leaf of the configuration gate
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      lappend leaves $net
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set gated [[[find_inst strip_config.gate.gate] findITerm GCLK] getNet]
set leaves [clock_leaves $gated]
puts "eco: the configuration gate drives [llength $leaves] leaf nets"

set registers {}
foreach entry $eco_registers {
  lassign $entry name register data output
  set flop [find_inst $name]
  free_spare $flop
  join_pin $flop D $data
  join_pin $flop QN $output
  lappend registers $flop
  puts "eco: $register is [$flop getName]"
}
foreach flop $registers {
  set best {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && $sink ni $registers} {
        set span [distance $flop $sink]
        if {$best eq {} || $span < [lindex $best 0]} {
          set best [list $span $leaf $sink]
        }
      }
    }
  }
  lassign $best span leaf sink
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  puts [format "eco: [$flop getName] on [$leaf getName], %.1f um from [$sink getName]" [expr {double($span) / $dbu}]]

  # Stitch it into the chain ahead of that register
  # The select register takes the scan input and enable of the nearest
  # register on its leaf, and drives that register's scan input.
  set scan_in [[$sink findITerm SI] getNet]
  set scan_enable [[$sink findITerm SE] getNet]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect $scan_enable
  [$sink findITerm SI] disconnect
  [$sink findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $scan_in $scan_enable] {
    touch $net
  }
  puts "eco: [$flop getName] stitched ahead of [$sink getName]"
}

# Keep the used spares from repair
foreach inst [concat $used $registers] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match "${spare_pattern}_low*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Route the touched nets again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

file delete -force $results/eco_drc.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set channel [open $results/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# Count the change
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst [stored $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $changed cells moved or resized, $removed removed"

# Time the result on extracted wires
extract_both $results/eco_after.spef
report_touched "after the change"
set hold [worst_slack -min]
set setup [worst_slack -max]

# Check slew and load on the extracted wires
# Sign-off's own extraction read the long select nets 26 ps slower than
# this session, so the change is held to 280 ps against the library's
# 320 ps. No net of the base comes near that.
set_max_transition 280 [current_design]
report_check_types -max_slew -max_capacitance -violators > $results/eco_electrical.rpt
set channel [open $results/eco_electrical.rpt]
set limits [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "eco: $limits pins over 280 ps of slew or over their load limit"

write_layout final

if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations router violations and $antennas antenna violations"
}
if {$added > 0 || $changed > 0 || $removed > 0} {
  error "the ECO added $added cells, removed $removed and moved or resized $changed"
}
if {$hold < 0 || $setup < 0} {
  error "the ECO left negative slack: hold $hold, setup $setup"
}
if {$limits > 0} {
  error "the ECO left $limits pins over their slew or load limit, see $results/eco_electrical.rpt"
}
