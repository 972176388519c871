# viu floorplan

source flow/settings.tcl
source flow/setup.tcl
read_corners

# Read the technology and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_cell.lef
read_verilog $::env(SYNTH_NETLIST)
link_design viu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8 * $macro_stack} {
  error "expected [expr {8 * $macro_stack}] macros, found [llength $macros]"
}

# Size the outline from the starting utilization
# Integration sees the die, so the die holds the aspect, and the core inside
# its margin gets the area that the utilization asks for. The core is then
# snapped to whole sites and row pairs, and the die follows from its height.
set site_width 0.054
set row_height 0.27
set margins [expr {2 * $core_margin}]
if {![info exists outline_slot_area]} {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set die_height [expr {($margins * (1 + $core_aspect) + \
    sqrt(pow($margins * (1 + $core_aspect), 2) - 4 * $core_aspect * ($margins * $margins - $core_target))) / \
    (2 * $core_aspect)}]
  set rows [expr {2 * int(ceil(($die_height - $margins) / $row_height / 2))}]
} else {
  # Size the outline from a slot
  # A derivative for a given slot takes the largest die of the same rule
  # within the slot's area: the most row pairs whose die, at the aspect,
  # stays within it. The starting utilization then follows.
  set rows [expr {2 * int(floor((sqrt($outline_slot_area / $core_aspect) - $margins) / $row_height / 2))}]
  while {$rows > 0} {
    set die_height [expr {$rows * $row_height + $margins}]
    set die_width [expr {round($die_height * $core_aspect * 1000) / 1000.0}]
    if {$die_width * $die_height <= $outline_slot_area} {
      break
    }
    incr rows -2
  }
  puts [format "floorplan: slot %.0f um2 at %.1f:1 takes %d rows" $outline_slot_area $core_aspect $rows]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $margins}]
set die_width [expr {round($die_height * $core_aspect * 1000) / 1000.0}]
set sites [expr {int(floor(($die_width - $margins) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_left [expr {floor(($die_width - $core_width) / 2 / $site_width + 1e-6) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_margin [expr {$core_left + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Derive the macro channel
# Eight macros stand in four face-to-face pairs across the core. Each pair
# shares its pin channel, and the pairs meet back to back at their halos.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set fixed_width [expr {8 * $macro_width + 8 * $macro_halo}]
set channel [expr {($core_width - $fixed_width) / 4.0}]
if {$channel - 2 * $site_width < $channel_floor} {
  error [format "core width %.2f um leaves a %.2f um channel, under the %.1f um floor" \
    $core_width $channel $channel_floor]
}
puts [format "floorplan: macro row %.2f um, channel %.2f um" $core_width $channel]

# Sort the banks by image
# A bank belongs to the image whose fill data reaches its write data first.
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
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $seen $input_net]} {
            dict set seen $input_net 1
            lappend next $input_net
          }
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} {
      return $found
    }
    if {[llength $found] > 1} {
      error "[$inst getName] reaches both fill streams at depth $depth"
    }
    set front $next
  }
  error "[$inst getName] reaches no fill stream"
}

set banks [dict create left {} right {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  dict lappend banks [image_of $inst] $inst
}
foreach side {left right} {
  if {[llength [dict get $banks $side]] != 4 * $macro_stack} {
    error "$side image has [llength [dict get $banks $side]] macros, expected [expr {4 * $macro_stack}]"
  }
}

# Stack the macros of each bank
# A bank's macros are the wrapper's instances, named in the settings from
# south to north.
proc bank_column {insts} {
  set columns [dict create]
  foreach inst $insts {
    set name [$inst getName]
    set wrapper [regsub {\.[^.]+$} $name {}]
    set level [lsearch -exact $::macro_stack_order [string range $name [string length $wrapper]+1 end]]
    if {$level < 0} {
      error "$name is not one of the wrapper's instances $::macro_stack_order"
    }
    dict set columns $wrapper $level $inst
  }
  set result {}
  dict for {wrapper levels} $columns {
    if {[dict size $levels] != $::macro_stack} {
      error "bank $wrapper has [dict size $levels] macros, expected $::macro_stack"
    }
    lappend result [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
  }
  return $result
}

# Place the macro row under the fill strip
# The west macro of each pair is mirrored so that its pins face east into
# the channel. A macro origin on a 2.16 um step sits on a row boundary and
# keeps the macro pins on the M4 tracks, so the stack pitch is the next
# such step above a macro and two halos.
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set origin_step 2.16
set stack_pitch [expr {ceil(($macro_height + 2 * $macro_halo) / $origin_step - 1e-6) * $origin_step}]
set column_height [expr {$macro_height + ($macro_stack - 1) * $stack_pitch}]
set macro_top_limit [expr {$core_top - $fill_strip_height - $macro_halo}]
set macro_y [expr {floor(($macro_top_limit - $column_height) / $origin_step) * $origin_step}]
set pair_pitch [expr {2 * $macro_width + $channel + 2 * $macro_halo}]
set position 0
set gaps {}
foreach column [concat [bank_column [dict get $banks left]] [bank_column [dict get $banks right]]] {
  set pair [expr {$position / 2}]
  set x [expr {$core_left + $macro_halo + $pair * $pair_pitch}]
  if {$position % 2 == 0} {
    set orient MY
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  } else {
    set orient R0
    set x [expr {floor(($x + $macro_width + $channel) / $site_width + 1e-6) * $site_width}]
  }
  set level 0
  foreach inst $column {
    set y [expr {$macro_y + $level * $stack_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    if {$level > 0} {
      lappend gaps [list [expr {$x - $macro_halo}] [expr {$y - $stack_pitch + $macro_height + $macro_halo}] \
        [expr {$x + $macro_width + $macro_halo}] [expr {$y - $macro_halo}]]
    }
    incr level
  }
  incr position
}
puts [format "floorplan: fill strip %.2f um, south band %.2f um" \
  [expr {$core_top - $macro_y - $column_height - $macro_halo}] \
  [expr {$macro_y - $macro_halo - $core_margin}]]

check_macros

# Keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_left)}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_right)}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Keep cells out from between the halves of a column
# The gap between the halos of the two halves is left empty like the halos.
# It gets a blockage, and its rows are cut so that taps, spares and fill
# stay out of it too.
set site_dbu [expr {round($site_width * $dbu)}]
foreach gap $gaps {
  create_blockage -region $gap
  lassign [lmap value $gap {expr {round($value * $dbu)}}] gap_left gap_bottom gap_right gap_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $gap_bottom || [$box yMax] > $gap_top || [$box xMax] <= $gap_left || [$box xMin] >= $gap_right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_left - $row_left) / $site_dbu}]
    set east_left [expr {$row_left + (($gap_right - $row_left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {($row_right - $east_left) / $site_dbu}]
    if {$west_sites * $site_width >= 1.0} {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $site_dbu
    }
    if {$east_sites * $site_width >= 1.0} {
      odb::dbRow_create $block ${name}_east $site $east_left $row_y $orient HORIZONTAL $east_sites $site_dbu
    }
  }
}

# Place the clock pins at the middle of their edges
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $middle 0] \
  -force_to_die_boundary
place_pin -pin_name fill_clk -layer [lindex $pin_layers_vertical 0] -location [list $middle $die_height] \
  -force_to_die_boundary

# Assign the other pins to their edges
# Stream pins on the side edges stay below the macro row, next to the
# ingress and output logic.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set band_top [expr {$macro_y - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {^flow_}] -region left:$core_margin-$band_top
set_io_pin_constraint -pin_names [ports_matching {^out_}] -region right:$core_margin-$band_top
set_io_pin_constraint -pin_names [ports_matching {^fill_left_}] -region top:0-$middle
set_io_pin_constraint -pin_names [concat [ports_matching {^fill_right_}] fill_rst_n] -region top:$middle-$die_width
set_io_pin_constraint -pin_names [concat rst_n [ports_matching {^scan_}]] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout

write_layout 1_floorplan
