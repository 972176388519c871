# viu floorplan and scan check

set platform $::env(PLATFORM_DIR)
set kind $::env(CHECK_KIND)
if {$kind ni {floorplan placed}} {
  error "CHECK_KIND must be floorplan or placed, not $kind"
}
source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_cell.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: ok $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Floorplan and scan targets
set target_aspect 1.5
set target_utilization 54.0
set utilization_tolerance 1.5
set placed_utilization_limit 70.0
set target_halo 2.0
set least_channel 12.0
set least_fill_strip 14.0
set top_signal_layer 7
set supply_layers {M8 M9}
set target_chains 16

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Check the outline
# Integration sees the die, so the die holds the aspect exactly, and the core
# within a margin that the row and site steps leave.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
if {abs($die_aspect - $target_aspect) > 0.001} {
  fail [format "die is %.3f by %.3f um, aspect %.4f, not %.1f" $die_width $die_height $die_aspect $target_aspect]
} else {
  pass [format "die %.3f by %.3f um, aspect %.4f" $die_width $die_height $die_aspect]
}

# Hold a derivative for a slot to the slot's area
# Such a derivative's outline comes from the slot, and its starting
# utilization is held to a limit of its own in place of the block's 54%.
set slot [info exists outline_slot_area]
if {$slot} {
  set die_area [expr {$die_width * $die_height}]
  if {$die_area > $outline_slot_area} {
    fail [format "die area %.1f um2 is over the slot's %.0f um2" $die_area $outline_slot_area]
  } else {
    pass [format "die area %.1f um2 within the slot's %.0f um2" $die_area $outline_slot_area]
  }
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02} {
  fail [format "core is %.2f by %.2f um, aspect %.3f, not %.1f" $core_width $core_height $aspect $target_aspect]
} else {
  pass [format "core %.2f by %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # Leave out the filler of a finished layout, such as the ECO's
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the utilization
# At the floorplan the cells are the synthesized ones, before taps and scan.
set core_area [expr {$core_width * $core_height}]
if {$kind eq "floorplan" && $slot} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$utilization > $start_utilization_limit} {
    fail [format "starting utilization %.1f%%, over the slot's limit of %.0f%%" $utilization $start_utilization_limit]
  } else {
    pass [format "starting utilization %.1f%%, within the slot's limit of %.0f%%" $utilization $start_utilization_limit]
  }
} elseif {$kind eq "floorplan"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%%" $utilization $target_utilization]
  } else {
    pass [format "starting utilization %.1f%%" $utilization]
  }
} elseif {$slot} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$utilization > $placed_utilization_limit} {
    fail [format "placed utilization %.1f%% over %.0f%%" $utilization $placed_utilization_limit]
  } else {
    pass [format "placed utilization %.1f%%, at most %.0f%%" $utilization $placed_utilization_limit]
  }
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$utilization < $target_utilization || $utilization > $placed_utilization_limit} {
    fail [format "placed utilization %.1f%% outside %.0f%% to %.0f%%" \
      $utilization $target_utilization $placed_utilization_limit]
  } else {
    pass [format "placed utilization %.1f%%" $utilization]
  }
}

# Check the macro row
# Each bank's macros stack in one column, south to north in the order that
# the settings name. Every origin lies on the 2.16 um grid, which keeps the
# M4 pins on their tracks.
set origin_step [expr {round(2.16 * $dbu)}]
if {[llength $macros] != 8 * $macro_stack} {
  fail "[llength $macros] macros, not [expr {8 * $macro_stack}]"
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set stacks [dict create]
foreach inst $macros {
  dict lappend stacks [[$inst getBBox] xMin] $inst
}
set columns {}
dict for {left insts} $stacks {
  lappend columns [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}
if {[llength $columns] != 8} {
  fail "the macros stand in [llength $columns] columns, not 8"
}
set row_bottom [[[lindex $columns 0 0] getBBox] yMin]
set row_top [[[lindex $columns 0 end] getBBox] yMax]
set misplaced 0
foreach column $columns {
  if {[llength $column] != $macro_stack} {
    fail "[llength $column] macros in the column of [[lindex $column 0] getName], not $macro_stack"
    incr misplaced
    continue
  }
  set level 0
  foreach inst $column {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[regsub {^.*\.} $name {}] ne [lindex $macro_stack_order $level]} {
      fail "$name stands at level $level of its column, where [lindex $macro_stack_order $level] belongs"
      incr misplaced
    }
    if {[regsub {\.[^.]+$} $name {}] ne [regsub {\.[^.]+$} [[lindex $column 0] getName] {}]} {
      fail "$name shares a column with another bank"
      incr misplaced
    }
    if {$level > 0} {
      set gap [microns [expr {[$box yMin] - [[[lindex $column [expr {$level - 1}]] getBBox] yMax]}]]
      if {$gap < 2 * $target_halo} {
        fail [format "%s stands %.2f um above the macro below it, inside their halos" $name $gap]
        incr misplaced
      }
    } elseif {[$box yMin] != $row_bottom} {
      fail "$name is out of the macro row"
      incr misplaced
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_y % $origin_step != 0} {
      fail [format "%s has its origin at y %.3f um, off the 2.16 um grid" $name [microns $origin_y]]
      incr misplaced
    }
    if {[$box xMin] - [$core xMin] < $target_halo * $dbu || [$core xMax] - [$box xMax] < $target_halo * $dbu ||
        [$box yMin] - [$core yMin] < $target_halo * $dbu} {
      fail "$name is within its halo of the core edge"
      incr misplaced
    }
    incr level
  }
  if {[[[lindex $column end] getBBox] yMax] != $row_top} {
    fail "the column of [[lindex $column 0] getName] does not reach the top of the macro row"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass [format "%d macros in 8 columns of %d, origins on the 2.16 um grid" [llength $macros] $macro_stack]
}
set fill_strip [microns [expr {[$core yMax] - $row_top}]]
if {$fill_strip - $target_halo < $least_fill_strip} {
  fail [format "fill strip above the macro halos is %.2f um, under %.0f um" \
    [expr {$fill_strip - $target_halo}] $least_fill_strip]
} else {
  pass [format "fill strip %.2f um above the macro halos" [expr {$fill_strip - $target_halo}]]
}

# Check the pairs and their channels
# The west column of a pair is mirrored (MY) so that its pins face east,
# and the east column is unmirrored (R0) with its pins facing west, so both
# face the channel between them.
proc pin_side {inst} {
  set pin_box [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  if {[$pin_box xMin] + [$pin_box xMax] < [$box xMin] + [$box xMax]} {
    return west
  }
  return east
}
for {set pair 0} {$pair < [llength $columns] / 2} {incr pair} {
  set west_column [lindex $columns [expr {2 * $pair}]]
  set east_column [lindex $columns [expr {2 * $pair + 1}]]
  foreach inst $west_column {
    if {[$inst getOrient] ne "MY" || [pin_side $inst] ne "east"} {
      fail "[$inst getName] is [$inst getOrient] with its pins on the [pin_side $inst], not MY facing the channel"
    }
  }
  foreach inst $east_column {
    if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "west"} {
      fail "[$inst getName] is [$inst getOrient] with its pins on the [pin_side $inst], not R0 facing the channel"
    }
  }
  set west [lindex $west_column 0]
  set east [lindex $east_column 0]
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $least_channel} {
    fail [format "channel of pair %d is %.2f um, under %.0f um" $pair $channel $least_channel]
  } else {
    pass [format "pair %d faces a %.2f um channel" $pair $channel]
  }
  if {$pair > 0} {
    set previous [lindex $columns [expr {2 * $pair - 1}] 0]
    set back [microns [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]]
    if {$back < 2 * $target_halo} {
      fail [format "pairs %d and %d stand %.2f um apart, inside their halos" [expr {$pair - 1}] $pair $back]
    }
  }
}

# Check which image each half holds
# A bank belongs to the fill stream that reaches its write data first.
proc image_of {inst} {
  set start [[$inst findITerm "wd_in\[0\]"] getNet]
  set seen [dict create $start 1]
  set front [list $start]
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set found {}
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[regexp {^fill_(left|right)_tdata} [$bterm getName] -> side]} {
          lappend found $side
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input getIoType] eq "INPUT" && $input_net ne "NULL" && ![dict exists $seen $input_net]} {
            dict set seen $input_net 1
            lappend next $input_net
          }
        }
      }
    }
    if {[llength [lsort -unique $found]] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      return both
    }
    set front $next
  }
  return none
}
set index 0
set misplaced 0
foreach column $columns {
  set expected [expr {$index < 4 ? "left" : "right"}]
  foreach inst $column {
    set image [image_of $inst]
    if {$image ne $expected} {
      fail "[$inst getName] in the [expr {$index < 4 ? "west" : "east"}] half holds the $image image"
      incr misplaced
    }
  }
  incr index
}
if {$misplaced == 0} {
  pass "west macros hold the left image, east macros the right"
}

# Check the halos
if {$kind eq "placed"} {
  set intruders 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $target_halo * $dbu && [$box xMin] < [$keepout xMax] + $target_halo * $dbu &&
          [$box yMax] > [$keepout yMin] - $target_halo * $dbu && [$box yMin] < [$keepout yMax] + $target_halo * $dbu} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
        incr intruders
      }
    }
    foreach column $columns {
      set low [[lindex $column 0] getBBox]
      set high [[lindex $column end] getBBox]
      if {[$box xMax] > [$low xMin] - $target_halo * $dbu && [$box xMin] < [$low xMax] + $target_halo * $dbu &&
          [$box yMax] > [$low yMax] && [$box yMin] < [$high yMin]} {
        fail "[$inst getName] lies between the halves of the column of [[lindex $column 0] getName]"
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell in a macro halo or between the halves of a column"
  }
}

# Check the pin edges
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    [list west [expr {[$box xMin] - [$die xMin]}]] \
    [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] \
    [list north [expr {[$die yMax] - [$box yMax]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set edge_rules {
  {^flow_} west
  {^out_} east
  {^fill_} north
  {^(clk|rst_n|scan_)} south
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "$name has no pin"
    incr misplaced
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  set edge [edge_of $bterm]
  if {$expected eq ""} {
    fail "$name has no assigned edge"
    incr misplaced
  } elseif {$edge ne $expected} {
    fail "$name is on the $edge edge, not $expected"
    incr misplaced
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
      fail "$name is on [[$box getTechLayer] getName], above M$top_signal_layer"
      incr misplaced
    }
  }
}
foreach clock {clk fill_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set offset [microns [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2.0}]]
  if {abs($offset) > 2.0} {
    fail [format "%s is %.2f um from the middle of its edge" $clock $offset]
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge and layer, clocks at the middle"
}

# Check the layers
# Signals stop at M7, and the supply pins are M9 straps.
if {![regexp {^M(\d)-M(\d)$} $signal_layers -> lowest highest] || $highest > $top_signal_layer} {
  fail "the flow routes signals on $signal_layers"
} else {
  pass "signals routed on $signal_layers"
}
if {$kind eq "placed"} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer $supply_layers {
      if {$layer ni $layers} {
        fail "$net_name has no straps on $layer"
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $pin_layers] ne [lindex $supply_layers end]} {
      fail "$net_name pins lie on [lsort -unique $pin_layers], not [lindex $supply_layers end]"
    } else {
      pass "$net_name straps on [lsort -unique $layers], pins on [lindex $supply_layers end]"
    }
  }
}

# Check the scan chains
# Each chain runs from scan_in[i] to scan_out[i] through the SI pins, within
# one clock, and holds every scan flop once.
proc driver_of {net through_gates} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return "none"
}

proc next_links {net} {
  set links {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend links [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set links [concat $links [next_links [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links $inst
    }
  }
  return $links
}

# Tell a spare flop by its name and its tied clock
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_flop {inst} {
  return [expr {[string match $::spare_pattern [$inst getName]] && [tied [[$inst findITerm CLK] getNet]]}]
}

if {$kind eq "placed"} {
  set scan_flops [dict create]
  set domain [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [spare_flop $inst]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set domain $inst [driver_of [[$inst findITerm CLK] getNet] 1]
    }
    if {[regexp {^SDF} $master]} {
      dict set scan_flops $inst 0
    }
  }
  set lengths [dict create]
  set chain_faults 0
  for {set index 0} {$index < $target_chains} {incr index} {
    set in_name "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$in_name is missing or drives nothing"
      incr chain_faults
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set ended 0
    while {!$ended} {
      set links [next_links $net]
      if {[llength $links] != 1} {
        set names [lmap link $links {expr {[string match "scan_*" $link] ? $link : [$link getName]}}]
        fail "chain $index splits or stops after [llength $chain] flops at [$net getName], next: $names"
        incr chain_faults
        break
      }
      set link [lindex $links 0]
      if {$link eq $out_name} {
        set ended 1
      } elseif {[string match "scan_out*" $link]} {
        fail "chain $index ends on $link"
        incr chain_faults
        break
      } elseif {[dict exists $scan_flops $link] && [dict get $scan_flops $link] == 0} {
        dict set scan_flops $link 1
        lappend chain $link
        set net [[$link findITerm QN] getNet]
      } else {
        fail "chain $index reaches [$link getName] twice or through a plain flop"
        incr chain_faults
        break
      }
    }
    if {!$ended} {
      continue
    }
    set clocks [lsort -unique [lmap inst $chain {dict get $domain $inst}]]
    if {[llength $clocks] != 1} {
      fail "chain $index mixes the clocks $clocks"
      incr chain_faults
      continue
    }

    # Reject a chain that ends on a synchronizer's first stage
    set last [lindex $chain end]
    set source [driver_of [[$last findITerm D] getNet] 0]
    if {$source in $asynchronous_inputs ||
        ([string match "*ITerm*" $source] && [dict exists $domain [$source getInst]] &&
         [dict get $domain [$source getInst]] ne [lindex $clocks 0])} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
      incr chain_faults
    }
    dict lappend lengths [lindex $clocks 0] [llength $chain]
  }
  set unchained 0
  dict for {inst used} $scan_flops {
    if {!$used} {
      incr unchained
    }
  }
  if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
    incr chain_faults
  }
  foreach clock [dict keys $lengths] {
    set sorted [lsort -integer [dict get $lengths $clock]]
    if {[lindex $sorted end] - [lindex $sorted 0] > 4} {
      fail "chains on $clock range from [lindex $sorted 0] to [lindex $sorted end] flops"
      incr chain_faults
    }
    puts "check_floorplan: $clock has [llength $sorted] chains of [lindex $sorted 0] to [lindex $sorted end] flops"
  }
  if {![dict exists $lengths fill_clk]} {
    fail "no chain runs on fill_clk"
    incr chain_faults
  }
  if {$chain_faults == 0} {
    pass "$target_chains chains, each within one clock, hold every scan flop"
  }
}

# Check the spare clusters
# An unused spare has every input on a tie cell and its output open. A used
# one has no tie left on its inputs. An unused spare flop has its clock tied,
# so it is off the clock tree and the chain walk above never reaches it.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {$kind eq "placed" && $spare_clusters} {
  set distance_limit [setting SPARE_DISTANCE_LIMIT 16.0]
  set share_limits [setting SPARE_SHARE_LIMITS {1.5 2.5}]
  set content [dict create $spare_tie 2]
  foreach {master count} [concat $spare_gates $spare_flops] {
    dict set content $master $count
  }
  set clusters [dict create]
  set kinds [dict create]
  set placed 0
  set logic {}
  set untied 0
  set tied_used 0
  set used 0
  set flop_faults 0
  set spare_flops_unused 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr placed
    set name [$inst getName]
    if {![regexp {^(spare_[a-z0-9]+_[0-9]+_[0-9]+)_} $name -> cluster]} {
      lappend logic $inst
      continue
    }
    dict lappend clusters $cluster $inst
    dict incr kinds [$master getName]
    if {[regexp {^TIE} [$master getName]]} {
      continue
    }
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driving 1
      }
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {set iterm} else continue
    }]
    set tied_inputs [llength [lmap iterm $inputs {if {[tied [$iterm getNet]]} {set iterm} else continue}]]
    if {$driving} {
      incr used
      if {$tied_inputs > 0} {
        fail "used spare $name keeps $tied_inputs inputs on a tie cell"
        incr tied_used
      }
    } elseif {$tied_inputs != [llength $inputs]} {
      fail "unused spare $name has [expr {[llength $inputs] - $tied_inputs}] inputs off the tie cells"
      incr untied
    }
    if {[regexp {^SDF} [$master getName]] && !$driving} {
      incr spare_flops_unused
      if {![spare_flop $inst]} {
        fail "unused spare flop $name has a clock that is not tied, so it is on the clock tree"
        incr flop_faults
      }
    }
  }

  # Count the clusters and their cells
  set cluster_faults 0
  set centres {}
  dict for {cluster members} $clusters {
    set held [dict create]
    set x 0
    set y 0
    foreach inst $members {
      dict incr held [[$inst getMaster] getName]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    foreach master [lsort -unique [concat [dict keys $content] [dict keys $held]]] {
      set want [expr {[dict exists $content $master] ? [dict get $content $master] : 0}]
      set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      if {$want != $have} {
        fail "cluster $cluster holds $have $master, not $want"
        incr cluster_faults
      }
    }
  }
  set spare_total [tcl::mathop::+ 0 {*}[dict values $kinds]]
  foreach master [lsort [dict keys $kinds]] {
    puts [format "check_floorplan: spare %-22s %5d" $master [dict get $kinds $master]]
  }
  if {[dict size $clusters] == 0} {
    fail "the layout has no spare clusters"
  } elseif {$cluster_faults == 0} {
    pass "[dict size $clusters] spare clusters, each with the set content"
  }

  # Hold the spare share of the placed cells
  set share [expr {100.0 * $spare_total / $placed}]
  lassign $share_limits share_low share_high
  if {$share < $share_low || $share > $share_high} {
    fail [format "%d spare cells are %.2f%% of %d placed cells, outside %.1f%% to %.1f%%" \
      $spare_total $share $placed $share_low $share_high]
  } else {
    pass [format "%d spare cells, %.2f%% of %d placed cells" $spare_total $share $placed]
  }

  # Find the logic cell farthest from every cluster
  set farthest 0.0
  set farthest_name ""
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set dx [expr {$x - [lindex $centre 0]}]
      set dy [expr {$y - [lindex $centre 1]}]
      set squared [expr {$dx * $dx + $dy * $dy}]
      if {$nearest eq "" || $squared < $nearest} {
        set nearest $squared
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  set farthest [microns [expr {sqrt($farthest)}]]
  if {$farthest > $distance_limit} {
    fail [format "%s is %.2f um from the nearest spare cluster, over %.1f um" $farthest_name $farthest $distance_limit]
  } else {
    pass [format "every logic cell within %.2f um of a spare cluster (%s farthest)" $farthest $farthest_name]
  }

  # Report the ties and the flops
  if {$untied == 0 && $tied_used == 0} {
    pass "[expr {$spare_total - [dict get $kinds $spare_tie]}] spares: $used used and free of ties, the rest tied low"
  }
  if {$flop_faults == 0} {
    pass "$spare_flops_unused unused spare flops with their clocks tied, off the clock tree and every chain"
  }
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
