# viu hand-off constraints

lassign $argv mode mode_sdc slow_record fast_record output

# Read the clock arrivals of one corner
proc read_arrivals {record} {
  set arrivals {}
  set channel [open $record]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "arrival"} {
      dict set arrivals [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $channel
  if {![dict size $arrivals]} {
    error "$record holds no clock arrival"
  }
  return $arrivals
}

set slow [read_arrivals $slow_record]
set fast [read_arrivals $fast_record]

# Pick the arrival that the timer uses for one side of a port delay
# An input launches at the late arrival in a setup check and at the early
# one in a hold check, and an output is captured the other way round.
proc arrival {command side clock} {
  if {![dict exists $::slow $clock] || ![dict exists $::fast $clock]} {
    error "no arrival of clock $clock was measured"
  }
  lassign [dict get $::slow $clock] slow_early slow_late
  lassign [dict get $::fast $clock] fast_early fast_late
  switch $command,$side {
    set_input_delay,max { return $slow_late }
    set_input_delay,min { return $fast_early }
    set_output_delay,max { return [expr {-$slow_early}] }
    set_output_delay,min { return [expr {-$fast_late}] }
  }
}

# Keep object queries as text
set queries {}
proc query {args} {
  set text "\[$args\]"
  dict set ::queries $text 1
  return $text
}

# Mark a delay that counts from the mean arrival
proc mean_arrival {clock} {
  list -clock $clock -reference_pin mean_arrival
}

# Add the arrival to one side of a delay
proc resolve_side {command side clock words value} {
  set delay [expr {[lindex $words $value] + [arrival $command $side $clock]}]
  lreplace $words $value $value [format %.2f $delay]
}

# Turn a delay from the mean arrival into one from the clock edge
proc resolve {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $words]
  }
  if {[lindex $words $at+1] ne "mean_arrival"} {
    error "$command names a reference pin of its own: $words"
  }
  set words [lreplace $words $at $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set value [lsearch -regexp $words {^-?[0-9.]+$}]
  set lines {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend lines [resolve_side $command $side $clock $words $value]
    }
  }
  if {![llength $lines]} {
    foreach side {max min} {
      lappend lines [resolve_side $command $side $clock [linsert $words 0 -$side] [expr {$value + 1}]]
    }
  }
  return $lines
}

# Find the comment block nearest above a line of the SDC
set sources {}
set last_comment ""
proc comment_above {frame} {
  if {[dict get $frame type] ne "source"} {
    return
  }
  set file [dict get $frame file]
  if {![dict exists $::sources $file]} {
    set channel [open $file]
    dict set ::sources $file [split [read $channel] \n]
    close $channel
  }
  set lines [dict get $::sources $file]
  set index [expr {[dict get $frame line] - 2}]
  while {$index >= 0 && ![regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  set end $index
  while {$index >= 0 && [regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  if {$end < 0 || "$file:$index" eq $::last_comment} {
    return
  }
  set ::last_comment $file:$index
  puts $::channel ""
  puts $::channel [join [lrange $lines $index+1 $end] \n]
}

# Write one constraint with its variables resolved
proc constraint {frame command args} {
  comment_above $frame
  if {$command in {set_input_delay set_output_delay}} {
    set lines [lmap words [resolve $command $args] { linsert $words 0 $command }]
  } else {
    set lines [list [list $command {*}$args]]
  }
  foreach words $lines {
    set text {}
    foreach word $words {
      if {[dict exists $::queries $word]} {
        lappend text $word
      } else {
        lappend text [list $word]
      }
    }
    puts $::channel [join $text]
  }
}

set channel [open $output.new w]

# Write the header with the arrivals
puts $channel "# viu mode $mode, hand-off constraints"
puts $channel "#"
puts $channel "# Port delays count from the clock edge at the clock port and hold for"
puts $channel "# this layout with its clocks propagated. Each is the port budget plus"
puts $channel "# (inputs) or minus (outputs) the clock arrival at the register nearest"
puts $channel "# the mean arrival of its clock, taken as follows:"
puts $channel "#"
puts $channel "#   input -max    SS late"
puts $channel "#   input -min    FF early"
puts $channel "#   output -max   SS early"
puts $channel "#   output -min   FF late"
puts $channel "#"
puts $channel [format "# %-10s %9s %9s %9s %9s" clock "SS early" "SS late" "FF early" "FF late"]
dict for {clock times} $slow {
  puts $channel [format "# %-10s %9.2f %9.2f %9.2f %9.2f" $clock {*}$times {*}[dict get $fast $clock]]
}

# Read the project's mode in a bare interpreter
# The object queries return their own text and each constraint is written
# out as it is called, so loops and variables reach the copy as numbers.
set sdc [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
  $sdc alias $command query $command
}
$sdc alias at_mean_arrival mean_arrival
$sdc alias constraint constraint
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
                 set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  $sdc eval [list proc $command args [format {constraint [info frame -1] %s {*}$args} $command]]
}
$sdc eval [list source $mode_sdc]
interp delete $sdc

# Propagate the clocks
puts $channel ""
puts $channel "# Propagate the clocks"
puts $channel "# The port delays above count on the block's own built tree."
puts $channel "set_propagated_clock \[all_clocks\]"

close $channel
file rename -force $output.new $output
puts "views: wrote $output"
