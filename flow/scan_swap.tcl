# viu scan flop swap

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 2_taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Swap each flop for its scan twin
# Each flop keeps its name, so the scan netlist still matches the RTL
# register by register. SI holds the flop's own output until the chains are
# stitched, which keeps it tied without adding a net for the placer.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF(H|L)QNx([1-3])_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      lappend kept $inst
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${inst_name}_unread]
  }
  $inst rename ${inst_name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}

# Allow only the reset synchronizers to stay plain
# They are the only flops with an asynchronous reset, and ASAP7 has no scan
# flop with one.
foreach inst $kept {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQN} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
  puts "scan_swap: kept [$inst getName] ($name)"
}
puts "scan_swap: $swapped flops swapped, [llength $kept] kept"

write_layout 3_scan
