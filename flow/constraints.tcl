# viu constraint and supply checks

# Read the SDC and fail on names that match nothing
# The object queries are wrapped while the SDC is read, so that an empty
# match stops the flow instead of leaving a warning in the log.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename $query original_$query
    proc $query {args} [format {
      set found [original_%1$s {*}$args]
      if {[llength $found] == 0} {
        lappend ::unmatched "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename original_$query $query
  }
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  foreach query $::unmatched {
    puts "constraints: nothing matches $query"
  }
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] constraint queries in $sdc match nothing"
  }
}

# Fail on unconstrained endpoints
# The clock pins of spare flops are tied low on purpose, so the report
# leaves them out and counts them.
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set text [string trim [read [set channel [open $report]]][close $channel]]
  if {$::spare_clusters} {
    set kept {}
    set spares 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [string match $::spare_pattern $name]} {
        incr spares
      } else {
        lappend kept $line
      }
    }
    set lines {}
    foreach line $kept next [lrange $kept 1 end] {
      if {[string match "Warning: There are *" $line] && ![string match " *" $next]} {
        continue
      }
      lappend lines $line
    }
    set text [string trim [join $lines "\n"]]
    puts "constraints: $spares spare flop clock pins are tied low"
  }
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked endpoints, see $report"
  }
  puts "constraints: every endpoint is constrained"
}

# Fail on supply pins left off the grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "supplies: every supply pin reaches the grid"
}

# Fail on a macro that is unplaced, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] macros placed inside the core without overlap"
}
