# viu scan chains

source flow/settings.tcl
source flow/setup.tcl
read_corners

# Choose the stage and the order
# The first stitch, after global placement, orders the flops by place. The
# reorder after the clock tree sets these first and orders them by clock leaf.
if {![info exists stitch_order]} {
  set stitch_order location
  set stitch_from [expr {$spare_clusters ? "5_1_spares" : "5_1_global"}]
  set stitch_to 5_2_stitch
}
read_layout $stitch_from

set block [ord::get_db_block]
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Follow a net back through buffers and inverters
# Returns the driving output pin, or the port name for a net driven from
# outside. Clock nets may also pass clock gates.
proc driver_of {net through_gates} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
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
  error "net [$net getName] passes over 64 buffers"
}

# Tell spare flops by their tied clock
# A spare scan flop keeps its clock pin on a tie cell until an ECO puts it
# to use, so it has no clock to sort by and joins no chain.
proc spare_flop {inst} {
  if {![string match $::spare_pattern [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Sort the scan flops by clock
set flops {}
set domain [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    if {[spare_flop $inst]} {
      incr spare_count
      continue
    }
    set source [driver_of [[$inst findITerm CLK] getNet] 1]
    if {[string match "*ITerm*" $source]} {
      error "clock of [$inst getName] comes from [[$source getInst] getName], not a port"
    }
    dict set domain $inst $source
    lappend flops $inst
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    dict set domain $inst [driver_of [[$inst findITerm CLK] getNet] 1]
  }
}
puts "scan_stitch: [llength $flops] scan flops, $spare_count spare flops left out"

# Follow a net forward through buffers and inverters to its loads
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_of [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pair each synchronizer's first stage with its second
# A first stage takes its data from another clock or from an asynchronous
# input. Its successor on the chain must be its own second stage, because a
# first stage that also drives the next chain link or a scan output breaks
# the synchronizer's structure.
set follower [dict create]
set second_stages [dict create]
foreach inst $flops {
  set source [driver_of [[$inst findITerm D] getNet] 0]
  if {[string match "*ITerm*" $source]} {
    set source_inst [$source getInst]
    if {![dict exists $domain $source_inst] || [dict get $domain $source_inst] eq [dict get $domain $inst]} {
      continue
    }
  } elseif {$source ni $asynchronous_inputs} {
    continue
  }
  set loads {}
  foreach iterm [loads_of [[$inst findITerm QN] getNet]] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "synchronizer first stage [$inst getName] does not drive exactly one flop"
  }
  set second [[lindex $loads 0] getInst]
  if {[lsearch -exact $flops $second] < 0 || [dict get $domain $second] ne [dict get $domain $inst]} {
    error "synchronizer first stage [$inst getName] drives no second stage on its own clock"
  }
  dict set follower $inst $second
  dict set second_stages $second 1
}
puts "scan_stitch: [dict size $follower] synchronizer first stages"

# Order the flops along a Hilbert curve over the core
# Neighbours on the curve are neighbours on the die, so cutting the order
# into pieces gives compact chains with short links.
proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
proc distance {inst x y} {
  lassign [centre [$inst getBBox]] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set curve_order 10
proc curve_position {box} {
  lassign [centre $box] x y
  set core [$::block getCoreArea]
  set x [expr {int((($x - [$core xMin]) * ((1 << $::curve_order) - 1)) / $::span)}]
  set y [expr {int((($y - [$core yMin]) * ((1 << $::curve_order) - 1)) / $::span)}]
  return [hilbert_index $x $y $::curve_order]
}

# Order by clock leaf after the tree
# Two neighbours on one leaf net share their whole clock path, so the scan
# path between them needs no hold delay, while neighbours on different
# leaves see the derated skew of their own branches. The leaves are taken in
# the curve's order of their drivers, and the flops of each leaf in the
# curve's order of their own places.
proc leaf_position {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [curve_position [[$iterm getInst] getBBox]]
    }
  }
  error "clock pin of [$inst getName] has no driving cell"
}

set units [dict create]
set leaf_scale [expr {1 << (2 * $curve_order)}]
foreach inst $flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set position [curve_position [$inst getBBox]]
  if {$stitch_order eq "leaf"} {
    set position [expr {[leaf_position $inst] * $leaf_scale + $position}]
  }
  dict lappend units [dict get $domain $inst] [list $position $members]
}

# Share the chains between the clocks
# The chains on fill_clk take the scan ports listed in the settings, so the
# constraints can relate every scan port to its own chain's clock.
if {[lsort [dict keys $units]] ne {clk fill_clk}} {
  error "scan flops are clocked from [dict keys $units], not from clk and fill_clk"
}
set shares {}
foreach clock {clk fill_clk} {
  set count 0
  foreach unit [dict get $units $clock] {
    incr count [llength [lindex $unit 1]]
  }
  if {$clock eq "fill_clk"} {
    set chains [llength $scan_fill_ports]
  } else {
    set chains [expr {$scan_chains - [llength $scan_fill_ports]}]
  }
  lappend shares [list $clock $count $chains]
}

# Cut each clock's order into chains of equal length
# A chain is kept as a list of units, so that it can be turned round without
# parting a synchronizer pair.
set chain_list {}
foreach share [lsort -integer -decreasing -index 1 $shares] {
  lassign $share clock count chains
  set chain {}
  set length 0
  set done 0
  set index 1
  foreach unit [lsort -integer -index 0 [dict get $units $clock]] {
    lappend chain [lindex $unit 1]
    incr length [llength [lindex $unit 1]]
    if {$length >= round(double($count) * $index / $chains) - $done && $index < $chains} {
      lappend chain_list [list $clock $chain]
      incr done $length
      incr index
      set chain {}
      set length 0
    }
  }
  lappend chain_list [list $clock $chain]
}

# Keep late registers off the chain ends
# A chain's end registers lie on the scan ports' paths, and so must be
# clocked near the mean arrival of the port registers. Registers behind the
# buffers that the tree stage puts ahead of the write-buffer clock gates are
# clocked late on purpose, so the nearest other unit of the chain is moved
# to each end that holds one.
proc clocked_late {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match "${::write_delay_name}_*" [$driver getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc unit_late {unit} {
  foreach inst $unit {
    if {[clocked_late $inst]} {
      return 1
    }
  }
  return 0
}

set kept_off 0
set checked_chains {}
foreach entry $chain_list {
  lassign $entry clock chain
  foreach end {head tail} {
    set chain [lreverse $chain]
    if {![unit_late [lindex $chain 0]]} {
      continue
    }
    for {set index 1} {$index < [llength $chain]} {incr index} {
      if {![unit_late [lindex $chain $index]]} {
        set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
        incr kept_off
        break
      }
    }
  }
  lappend checked_chains [list $clock $chain]
}
set chain_list $checked_chains

# Borrow a unit for a chain that holds late registers alone
# A chain along a write buffer can be late from end to end. Each late end
# of such a chain takes the nearest unit that is not late from the middle
# of another chain on the same clock.
proc unit_place {unit} {
  return [centre [[lindex $unit 0] getBBox]]
}
for {set index 0} {$index < [llength $chain_list]} {incr index} {
  lassign [lindex $chain_list $index] clock chain
  foreach end {head tail} {
    set chain [lreverse $chain]
    if {![unit_late [lindex $chain 0]]} {
      continue
    }
    lassign [unit_place [lindex $chain 0]] end_x end_y
    set best {}
    for {set other 0} {$other < [llength $chain_list]} {incr other} {
      lassign [lindex $chain_list $other] other_clock other_chain
      if {$other == $index || $other_clock ne $clock} {
        continue
      }
      for {set position 1} {$position < [llength $other_chain] - 1} {incr position} {
        set unit [lindex $other_chain $position]
        if {[unit_late $unit]} {
          continue
        }
        lassign [unit_place $unit] x y
        set span [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq {} || $span < [lindex $best 0]} {
          set best [list $span $other $position]
        }
      }
    }
    if {$best eq {}} {
      error "no unit that is not late can end a chain on $clock"
    }
    lassign $best span other position
    lassign [lindex $chain_list $other] other_clock other_chain
    set chain [linsert $chain 0 [lindex $other_chain $position]]
    lset chain_list $other [list $other_clock [lreplace $other_chain $position $position]]
    incr kept_off
  }
  lset chain_list $index [list $clock $chain]
}
puts "scan_stitch: $kept_off chain ends moved off late registers"

# Match the chains to the scan ports from west to east
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [lindex [centre $box] 0]
}
proc chain_x {chain} {
  set sum 0
  foreach inst [concat {*}$chain] {
    incr sum [lindex [centre [$inst getBBox]] 0]
  }
  return [expr {$sum / [llength [concat {*}$chain]]}]
}
set ports {}
set placed_chains {}
foreach clock {clk fill_clk} {
  set clock_ports {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    if {($index in $scan_fill_ports) == ($clock eq "fill_clk")} {
      lappend clock_ports [list $index [port_x "scan_in\[$index\]"]]
    }
  }
  set ports [concat $ports [lsort -integer -index 1 $clock_ports]]
  set clock_chains {}
  foreach entry $chain_list {
    if {[lindex $entry 0] eq $clock} {
      lappend clock_chains [list {*}$entry [chain_x [lindex $entry 1]]]
    }
  }
  set placed_chains [concat $placed_chains [lsort -integer -index 2 $clock_chains]]
}

# Find each scan input's net on a stitched design
# On a reorder the chain heads keep the nets that their scan inputs drive,
# buffers included, and the tails keep their scan output buffers.
set head_nets [dict create]
if {$stitch_order eq "leaf"} {
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    set source [driver_of $net 0]
    if {[regexp {^scan_in\[[0-9]+\]$} $source]} {
      dict set head_nets $source $net
    }
  }
  if {[dict size $head_nets] != $scan_chains} {
    error "[dict size $head_nets] scan inputs reach a chain head, not $scan_chains"
  }
}

# Stitch each chain from its scan input to its scan output
# The chain starts at whichever end lies nearer its scan input.
set lengths [dict create]
foreach entry $placed_chains port $ports {
  lassign $entry clock chain
  set index [lindex $port 0]
  set in_name "scan_in\[$index\]"
  set in_box [[lindex [[$block findBTerm $in_name] getBPins] 0] getBBox]
  lassign [centre $in_box] in_x in_y
  if {[distance [lindex $chain end 0] $in_x $in_y] < [distance [lindex $chain 0 0] $in_x $in_y]} {
    set chain [lreverse $chain]
  }
  set chain [concat {*}$chain]

  if {$stitch_order eq "leaf"} {
    set net [dict get $head_nets $in_name]
  } else {
    set net [port_net $in_name]
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Hang the scan output buffer on the new last flop
  if {$stitch_order eq "leaf"} {
    set out_input [[$block findInst "scan_out_buffer_$index"] findITerm A]
    $out_input disconnect
    $out_input connect $net
    dict lappend lengths $clock [llength $chain]
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    continue
  }

  # Move the scan output from its tie to a buffer behind the last flop
  # The last flop's output also feeds its own logic, so the port gets a
  # buffer of its own, as every other port did before placement. The
  # buffer starts beside the port and is legalized with the rest.
  set out_name "scan_out\[$index\]"
  set out_bterm [$block findBTerm $out_name]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  set out_buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$index"]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net
  lassign [centre [[lindex [$out_bterm getBPins] 0] getBBox]] out_x out_y
  set core [$block getCoreArea]
  $out_buffer setLocation [expr {max([$core xMin], min($out_x, [$core xMax] - [$scan_out_master getWidth]))}] \
    [expr {max([$core yMin], min($out_y, [$core yMax] - [$scan_out_master getHeight]))}]
  $out_buffer setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set other_loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr other_loads
      }
    }
    if {$other_loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  dict lappend lengths $clock [llength $chain]
  puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
}

# Remove buffers that an old scan link leaves without loads
# Spare buffers and inverters have no loads by design and stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
if {$stitch_order eq "leaf"} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match $::spare_pattern [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [has_loads $net]} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "scan_stitch: removed $removed buffers without loads"
}

# Count the links between different clock leaves
set crossing_links 0
set links 0
foreach inst $flops {
  set source [driver_of [[$inst findITerm SI] getNet] 0]
  if {![string match "*ITerm*" $source]} {
    continue
  }
  incr links
  if {[[[$source getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    incr crossing_links
  }
}
puts "scan_stitch: $crossing_links of $links chain links join flops on different clock nets"

# Report the balance
foreach clock [dict keys $lengths] {
  set sorted [lsort -integer [dict get $lengths $clock]]
  puts "scan_stitch: $clock has [llength $sorted] chains of [lindex $sorted 0] to [lindex $sorted end] flops"
}

write_layout $stitch_to
