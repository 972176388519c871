# viu layout session set-up

set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

source flow/libraries.tcl
source flow/constraints.tcl

# Read the slow corner, or both where a stage repairs hold
# Both corners share one session there. The memory has a typical view
# only, which stands in at either corner.
proc read_corners {{corners slow}} {
  if {$corners eq "slow"} {
    read_libraries SS
    return
  }
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

proc read_layout {stage} {
  read_db $::results/$stage.odb
}

proc write_layout {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Load the wire models and the cells that repair may use
proc load_wire_models {} {
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Time on the built tree
# The port budgets count from the mean arrival at the registers, which the
# SDC finds only once the tree exists.
proc load_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  load_wire_models
}
