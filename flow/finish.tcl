# viu finishing

source flow/settings.tcl
source flow/setup.tcl
read_corners
read_layout 8_hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the taps before filling
proc count_taps {} {
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
  return $taps
}
set taps [count_taps]

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that every row is full and every tap kept
# The row sites must equal the standard cell area exactly, because a gap
# breaks the wells and implants between neighbouring cells.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
set gap [expr {($row_area - $cell_area) / double($dbu * $dbu)}]
puts [format "finish: %d taps, %.3f um2 of rows left empty" [count_taps] $gap]
if {[count_taps] != $taps} {
  error "filling changed the tap count from $taps to [count_taps]"
}
if {$cell_area != $row_area} {
  error [format "%.3f um2 of rows are not filled" $gap]
}

write_layout final
