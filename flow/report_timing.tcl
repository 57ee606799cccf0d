# Setup at the slow corner with placement parasitics. Environment: ODB, SDC, LIBS, REPORT.
read_db $env(ODB)
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_sdc $env(SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $env(REPORT) w]
puts $report [format "wns %.1f ps" [sta::worst_slack -max]]
puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "cells %d" $cells]
puts $report [format "area %.1f um2" $area]
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $env(REPORT)
