# viu curve scale ECO on the routed release 1.1 layout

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

# Report the occlusion lookups and the worst paths
# Both corners read the one set of extracted parasitics, as sign-off does.
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_lookups {label} {
  set weights [get_pins -quiet {lanes*occlusion.curve_*_g1*/D}]
  if {[llength $weights] == 0} {
    error "no occlusion weight registers found"
  }
  puts "eco: $label, occlusion lookups"
  report_checks -path_delay max -scenes slow -to $weights -format end -group_path_count 3
  report_checks -path_delay min -scenes fast -to $weights -format end -group_path_count 3
  report_checks -path_delay max -scenes slow -to $weights -fields {fanout cap slew} -digits 1
  puts "eco: $label, every path"
  report_checks -path_delay max -scenes slow -format end -group_path_count 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 3
  puts [format "eco: %s, worst setup slack %.2f ps, worst hold slack %.2f ps" $label \
    [worst_slack -max] [worst_slack -min]]
}

extract_both $results/eco_before.spef
report_lookups "before the change"

# Note every cell as it stands
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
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

# Add the patch cells
set db [ord::get_db]
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [stored $name]]
  if {$inst eq "NULL"} {
    error "cannot add $name of $master"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}
puts "eco: [llength $added] cells added"

# Move the index logic onto the scaled bits
foreach move $eco_moves {
  lassign $move name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}
puts "eco: [llength $eco_moves] cell inputs moved"

# Remove the cells that drive nothing now
# Nets left without pins go too, and the rest of their nets are routed again.
set emptied [dict create]
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set emptied [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset emptied $name
  }
}
puts "eco: [llength $eco_removed] cells removed"

# Place each new cell at the mean of the pins that it joins
# New cells first take the places of their old neighbours, then settle
# among one another for a few rounds. The scale's decodes change only
# between strips, so a lookup cell is placed by its data pins alone, and
# only a cell without other neighbours follows them.
set static [dict create]
foreach net $eco_static_nets {
  dict set static [stored $net] 1
}

proc neighbour_mean {inst placed} {
  foreach use_static {0 1} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {!$use_static && [dict exists $::static [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [dict get $placed [$neighbour getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return {}
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 12} {incr round} {
  set moved [dict create]
  foreach inst $added {
    set mean [neighbour_mean $inst $placed]
    if {$mean ne {}} {
      dict set moved [$inst getName] $mean
    }
  }
  dict for {name mean} $moved {
    dict set placed $name $mean
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] joins no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock the new registers from the nearest leaf of the configuration gate
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] == 0 && [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      lappend leaves $net
    } elseif {[string match "*BUF*" $master] || [string match "*INV*" $master]} {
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

set gate [find_inst strip_config.gate.gate]
set gated [[$gate findITerm GCLK] getNet]
set leaves [clock_leaves $gated]
puts "eco: the configuration gate drives [llength $leaves] leaf nets"

set registers {}
foreach inst $added {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach register $registers {
  set best {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && $sink ni $registers} {
        set span [distance $register $sink]
        if {$best eq {} || $span < [lindex $best 0]} {
          set best [list $span $leaf $sink]
        }
      }
    }
  }
  lassign $best span leaf sink
  [$register findITerm CLK] connect $leaf
  puts [format "eco: [$register getName] on [$leaf getName], %.1f um from [$sink getName]" [expr {double($span) / $dbu}]]

  # Stitch it into the chain ahead of that register
  # The new register takes the scan input and enable of the nearest
  # register on its leaf, and drives that register's scan input.
  set scan_in [[$sink findITerm SI] getNet]
  [$register findITerm SI] connect $scan_in
  [$register findITerm SE] connect [[$sink findITerm SE] getNet]
  [$sink findITerm SI] disconnect
  [$sink findITerm SI] connect [[$register findITerm QN] getNet]
  puts "eco: [$register getName] stitched ahead of [$sink getName]"
}
global_connect

# Legalize the new cells alone
# Frozen cells are locked for the legalizer and then get their own status
# back, so fixed taps and end caps stay fixed.
proc hold_old_cells {locked} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::status $name] && ![[$inst getMaster] isBlock]} {
      if {$locked} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $::status $name]
      }
    }
  }
}

hold_old_cells 1
detailed_placement
check_placement -verbose
hold_old_cells 0

# Route the changed nets globally and repair what the change reached
# The frozen cells are held as they are, so repair may only size the new
# cells and buffer their nets.
proc touched_nets {} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::before $name] && [dict get $::before $name] eq $now && ![dict exists $::rewired $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

set rewired [dict create]
foreach move $eco_moves {
  dict set rewired [stored [lindex $move 0]] 1
}
foreach register $registers {
  foreach iterm [[[$register findITerm QN] getNet] getITerms] {
    dict set rewired [[$iterm getInst] getName] 1
  }
}

proc release_wires {} {
  set touched [touched_nets]
  foreach name [dict keys $::emptied] {
    dict set touched $name [[ord::get_db_block] findNet $name]
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
puts "eco: [release_wires] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing

set changed [touched_nets]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: repair may buffer [dict size $changed] changed nets"
global_route -start_incremental
repair_design
set keep_frozen {-skip_pin_swap -skip_remap -skip_cell_moves -skip_placing_again -skip_gate_cloning
  -skip_buffer_removal -skip_last_gasp}
repair_timing -setup -setup_margin $setup_margin {*}$keep_frozen
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}$keep_frozen

# Put back any frozen cell that repair touched
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
}
puts "eco: $restored frozen cells put back after repair"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
hold_old_cells 1
detailed_placement
check_placement -verbose
hold_old_cells 0
puts "eco: [release_wires] nets to route again after repair"
global_route -end_incremental

# Route the changed nets in detail
file delete -force $results/eco_drc.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set channel [open $results/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count the change
set added_count 0
set resized 0
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "FILLER*" $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added_count
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved_count
  }
}
puts "eco: $added_count cells added, $resized resized, $moved_count moved, [llength $eco_removed] removed"

# Time the result on extracted wires
extract_both $results/eco_after.spef
report_lookups "after the change"
set hold [worst_slack -min]
set setup [worst_slack -max]

write_layout final

if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations router violations and $antennas antenna violations"
}
if {$moved_count > 0} {
  error "the ECO moved $moved_count cells of the frozen layout"
}
if {$hold < 0 || $setup < 0} {
  error "the ECO left negative slack: hold $hold, setup $setup"
}
