# viu hold buffer groups

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

set results $::env(FLOW_RESULTS)
set stage [setting MEASURE_STAGE final]
set reports [setting MEASURE_REPORTS $results/reports]
set buffer_limit [setting HOLD_BUFFER_LIMIT 3000]
set cell_limit [setting PLACED_CELL_LIMIT 64500]
set_thread_count $::env(FLOW_THREADS)

set database $results/$stage.odb
if {![file readable $database]} {
  fail "there is no database $database"
}
puts "hold_buffers: grouping the hold buffers of $database"
read_db $database
set block [ord::get_db_block]

# Find the hold buffers
# The repair names every buffer it inserts for hold with the prefix hold.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set placed 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr placed
  if {[is_hold $inst]} {
    incr buffers
  }
}
if {$placed == 0} {
  fail "$database holds no standard cells"
}

# Name the kind of a load pin
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[.*} $pin {} pin
    return "macro $pin"
  }
  if {[regexp {^SDF} [$master getName]]} {
    return "flop $pin"
  }
  if {[regexp {^ICG} [$master getName]]} {
    return "clock gate $pin"
  }
  return [logic_kind $inst]
}

# Name the endpoints that a logic load reaches
# The search follows combinational cells forward for a few levels, so that
# a buffer ahead of a multiplexer counts towards the pin that the
# multiplexer drives.
proc logic_kind {inst} {
  set ends {}
  set front [list $inst]
  set seen [dict create]
  for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [$load getMaster]
          if {[$master isBlock]} {
            set pin [[$iterm getMTerm] getName]
            regsub {\[.*} $pin {} pin
            lappend ends "macro $pin"
          } elseif {[regexp {^(SDF|ICG)} [$master getName]]} {
            lappend ends flop
          } elseif {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] == 1} {
    return "logic to [lindex $ends 0]"
  }
  if {[llength $ends] == 0} {
    return "logic, deep"
  }
  return "logic to several"
}

# Name the kind of a chain's driver
# Port buffers are the ones that the placement stage inserts, named input
# or output and a number, and the search looks back through a few levels of
# logic for one.
proc source_kind {inst} {
  set front [list $inst]
  for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      set name [[$cell getMaster] getName]
      if {[regexp {^input[0-9]+$} [$cell getName]]} {
        return port
      }
      if {[regexp {^(SDF|DFF|ICG)} $name] || [[$cell getMaster] isBlock]} {
        if {$level == 0} {
          return flop
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          return port
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set front $next
  }
  return logic
}

# Follow each chain from its first buffer to the loads at its end
# A chain starts at a hold buffer driven by anything else, and its buffers
# count towards the kind of its driver and of the loads that they reach. A
# chain that reaches loads of several kinds counts as mixed.
set groups [dict create]
set chains [dict create]
set counted 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set head 1
  set source logic
  if {$input_net ne "NULL"} {
    if {[llength [$input_net getBTerms]] > 0} {
      set source port
    }
    foreach iterm [$input_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_hold $driver]} {
        set head 0
      } else {
        set source [source_kind $driver]
      }
    }
  }
  if {!$head} {
    continue
  }
  set kinds {}
  set members 0
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      incr members
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend kinds [load_kind $iterm]
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend kinds port
        }
      }
    }
    set front $next
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    set group [lindex $kinds 0]
  } elseif {[llength $kinds] == 0} {
    set group "no load"
  } else {
    set group mixed
  }
  set group "$source to $group"
  dict incr groups $group $members
  dict incr chains $group
  incr counted $members
}
if {$counted != $buffers} {
  fail "$counted hold buffers lie on chains, against $buffers in the design"
}

# Write the table
file mkdir $reports
set report_file $reports/hold_buffers.rpt
set lines [list "viu hold buffers on $stage by the driver of their chain and the loads at its end" ""]
lappend lines [format "%-32s %8s %8s" group chains buffers]
foreach group [lsort [dict keys $groups]] {
  lappend lines [format "%-32s %8d %8d" $group [dict get $chains $group] [dict get $groups $group]]
}
lappend lines [format "%-32s %8d %8d" all [tcl::mathop::+ {*}[dict values $chains]] $buffers]
lappend lines "" "placed standard cells without taps and fill: $placed"
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "hold_buffers: wrote $report_file"

# Hold the counts to the release targets
set failed 0
if {$buffers > $buffer_limit} {
  puts "hold_buffers: FAIL $buffers hold buffers, above $buffer_limit"
  set failed 1
}
if {$placed > $cell_limit} {
  puts "hold_buffers: FAIL $placed placed standard cells, above $cell_limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "hold_buffers: PASS $buffers hold buffers (limit $buffer_limit), $placed placed cells (limit $cell_limit)"
