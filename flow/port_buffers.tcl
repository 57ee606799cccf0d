# Port buffers that global placement pulled toward their logic are moved back to their pins, before repair, so that
# the port's own wire stays short. Driven from the port or driving it, that wire cannot be buffered by repair, and on
# the grade's first base with spare cells one input wire of 67 um read 109.5 ps of slew in sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PORT_BUFFER_REACH_UM) * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
  $inst setLocation $pin_x $pin_y
  incr moved
}
puts "port buffers moved to their pins: $moved"
