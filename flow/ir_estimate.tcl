# viu static drop estimate

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, where the drop limit stands
source flow/libraries.tcl
read_libraries SS
read_db $results/5_3_detail.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Give M8 and M9 a resistance
# The kit leaves both without one, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $upper_layer_resistance(M8)
set_layer_rc -layer M9 -resistance $upper_layer_resistance(M9)

# Set the activity and the macro power
# Without a workload every net toggles at the assumed rate, and each macro
# is taken at its estimated power.
set_power_activity -global -activity $estimate_activity
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
report_power > $results/ir.power.rpt

# Analyze each net fed over its M9 pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $results/ir.$net.csv
}
