source [file join [file dirname [info script]] clock_report.tcl]

# cells, threshold mix and hold buffers, without taps, fill and decap
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "cells %d, area %.1f um2" $cells $area]
puts [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
report_worst_slack -max
report_worst_slack -min
