# viu port timing of a mode

source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set record $::env(VIEWS_RECORD)
set_thread_count $::env(FLOW_THREADS)

# Read one corner with the extracted wires
# The parasitics go in ahead of the constraints, as in the sign-off timer,
# so that the project's budgets pick their reference register on the wires.
set corner $::env(VIEWS_CORNER)
read_libraries $corner
read_db $results/final.odb
read_spef $views/viu_$corner.spef

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
check_endpoints [file rootname $record].unconstrained.rpt

set channel [open $record w]

# Record the clock arrival that the project's budgets count from
# The timer launches an input at the late arrival of the reference register
# and captures an output at its early arrival, so both are kept.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set pin [lindex [at_mean_arrival $clock] end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel "arrival $clock $early $late [get_full_name $pin]"
    puts "views: $clock arrives at [get_full_name $pin] at $corner from $early to $late ps"
  }
}

# Record the worst setup and hold slack of every port
# The project's budgets count from a register's clock pin, and a path that
# shares part of the tree with that register earns a reconvergence credit
# that a delay from the clock port can't. The slacks are therefore recorded
# with the credit and then without it, where both constraints must agree.
set ports [get_ports *]
set credited [lmap port $ports { list [get_property $port slack_max] [get_property $port slack_min] }]
set ::sta_crpr_enabled 0
foreach port $ports slacks $credited {
  puts $channel "port [get_full_name $port] $slacks [get_property $port slack_max] [get_property $port slack_min]"
}
close $channel
puts "views: wrote $record"
