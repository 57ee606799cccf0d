# Writes a copy of a placed database with one deliberate fault. Environment: ODB, OUT, FAULT (supply or macro).
read_db $env(ODB)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] 0]

switch $env(FAULT) {
  supply {
    # the first register file loses its VDD connection
    [$first findITerm VDD] disconnect
  }
  macro {
    # the first register file is moved onto its neighbour and left unfixed
    lassign [$first getLocation] x y
    $first setPlacementStatus PLACED
    $first setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
  }
}
write_db $env(OUT)
