# viu Gray pointer spread

source flow/settings.tcl
source flow/constraints.tcl
source flow/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "gray_spread: FAIL $message"
  exit 1
}

set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage [setting MEASURE_STAGE 7_route]
set corner [setting MEASURE_CORNER SS]
set reports [setting MEASURE_REPORTS $results/reports]
set limit_override [setting GRAY_SPREAD_LIMIT ""]
set_thread_count $::env(FLOW_THREADS)

# Pointers of both fill FIFOs
# Each pointer has a wrap bit above the three address bits of the 8 words.
set fifos {left_fifo right_fifo}
set pointers {write read}
set pointer_bits 4

if {$corner ni {SS FF}} {
  fail "MEASURE_CORNER is $corner, not SS or FF"
}
set database $results/$stage.odb
if {![file readable $database]} {
  fail "there is no database $database"
}

# Read one corner
puts "gray_spread: $database at $corner"
read_libraries $corner
read_db $database
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# Extract a routed layout, estimate a placed one
# The wire values are loaded for extraction too, because the technology LEF
# has no resistance and the extraction would guess it from the sizes.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules $platform/rcx_patterns.rules
  if {![file readable $rules]} {
    fail "there are no extraction rules $rules"
  }
  extract_parasitics -ext_model_file $rules -for_timing
  set parasitics "extracted with [file tail $rules]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Propagate the clocks that have a tree
# A clock port that drives only buffers and inverters has a tree. The
# launching clock pin's own arrival is taken off every bit below, so the
# latency drops out either way.
set propagated {}
foreach clock [all_clocks] {
  set net [[$block findBTerm [get_full_name [lindex [$clock sources] 0]]] getNet]
  set tree 1
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 0
    }
  }
  if {$tree} {
    set_propagated_clock $clock
    lappend propagated [get_name $clock]
  }
}

# Read the early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    fail "no arrival from the rising edge of $clock at [get_full_name $pin]"
  }
  set early [lsearch -all -inline -not [list $rise_early $fall_early] ---]
  set late [lsearch -all -inline -not [list $rise_late $fall_late] ---]
  if {[llength $early] == 0 || [llength $late] == 0} {
    fail "no arrival from the rising edge of $clock at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Find the one clock whose rising edge reaches a clock pin
proc clock_of {pin} {
  with_output_to_variable text [list report_arrival $pin]
  set clocks {}
  foreach {match name} [regexp -all -inline {\((\S+) \^\)} $text] {
    lappend clocks $name
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is clocked by [llength $clocks] clocks ($clocks), not one"
  }
  return [lindex $clocks 0]
}

# Index the registers of one bus by bit
proc bits_of {pattern} {
  set found [dict create]
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![regexp {\[(\d+)\]} $name -> bit]} {
      fail "no bit index in $name"
    }
    dict set found $bit $name
  }
  return $found
}

# Measure each bus
set bit_rows {}
set bus_rows {}
set failures 0
foreach fifo $fifos {
  foreach pointer $pointers {
    set bus $fifo.${pointer}_gray
    set launch [bits_of $bus*]
    set capture [bits_of $fifo.${pointer}_crossing.first*]
    if {[dict size $launch] == 0 || [dict size $capture] == 0} {
      fail "no registers of $bus or of its first synchronizer stage"
    }
    if {[dict size $launch] != $pointer_bits || [lsort [dict keys $launch]] ne [lsort [dict keys $capture]]} {
      fail "$bus has bits [lsort [dict keys $launch]] and its first stage [lsort [dict keys $capture]], not $pointer_bits of each"
    }

    set launch_clock ""
    set earliest ""
    set latest ""
    foreach bit [lsort -integer [dict keys $launch]] {
      set clock_pin [get_pins [dict get $launch $bit]/CLK]
      set data_pin [get_pins [dict get $capture $bit]/D]

      # Check that each first stage takes its own bit alone
      set starts [lmap pin [get_fanin -to $data_pin -startpoints_only] {get_full_name $pin}]
      if {$starts ne [list [get_full_name $clock_pin]]} {
        fail "[get_full_name $data_pin] is fed from $starts, not from [get_full_name $clock_pin] alone"
      }
      set clock [clock_of $clock_pin]
      if {$launch_clock ne "" && $clock ne $launch_clock} {
        fail "$bus is launched by both $launch_clock and $clock"
      }
      set launch_clock $clock

      # Take the launching clock pin's arrival off
      lassign [arrival $clock_pin $launch_clock] clock_early clock_late
      lassign [arrival $data_pin $launch_clock] data_early data_late
      set early [expr {$data_early - $clock_early}]
      set late [expr {$data_late - $clock_late}]
      lappend bit_rows [format "%-24s %4d %12.1f %12.1f" $bus $bit $early $late]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }

    # Hold the spread to the crossing bound, the shorter clock period
    # The constraints bound every crossing path by the shorter period in both
    # directions, and the spread is held to the same figure. A spread under
    # it keeps successive steps in order at the first stage, whichever clock
    # launches them. GRAY_SPREAD_LIMIT, in ps, replaces the bound for the
    # self-test.
    set limit ""
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      if {$limit eq "" || $period < $limit} {
        set limit $period
      }
    }
    if {$limit_override ne ""} {
      set limit $limit_override
    }
    set spread [expr {$latest - $earliest}]
    set verdict ok
    if {$spread >= $limit} {
      set verdict FAIL
      incr failures
    }
    lappend bus_rows [format "%-24s %-9s %14.1f %12.1f %12.1f %11.1f  %s" \
      $bus $launch_clock $earliest $latest $spread $limit $verdict]
    puts "gray_spread: $bus spread [format %.1f $spread] ps, limit [format %.1f $limit] ps, $verdict"
  }
}

# Write the tables
set clock_state [expr {[llength $propagated] > 0 ? "propagated on [join $propagated {, }]" : "ideal"}]
set lines [list "viu Gray pointer arrival at $corner on $stage, parasitics $parasitics," \
  "clocks $clock_state, derates as in the constraints" ""]
lappend lines "Arrival at each first synchronizer stage's D pin, from the launching register's clock pin"
lappend lines [format "%-24s %4s %12s %12s" bus bit "early (ps)" "late (ps)"]
set lines [concat $lines $bit_rows]
lappend lines "" "Spread is the latest late arrival less the earliest early arrival of a bus"
lappend lines [format "%-24s %-9s %14s %12s %12s %11s  %s" bus launch "earliest (ps)" "latest (ps)" "spread (ps)" \
  "limit (ps)" result]
set lines [concat $lines $bus_rows]
file mkdir $reports
set report_file $reports/gray_spread_[string tolower $corner].rpt
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "gray_spread: wrote $report_file"

if {$failures > 0} {
  fail "$failures Gray buses spread over their limit"
}
