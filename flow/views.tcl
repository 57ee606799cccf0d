# Liberty view of one corner, and the abstract where LEF is set. Environment: ODB, LIBS, SDC (without
# set_driving_cell), SPEF (the hand-off SPEF of flow/spef.tcl, sign-off's extraction), LIBERTY, LEF (may be empty).
read_db $env(ODB)
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_spef $env(SPEF)

# port budgets against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Read the wires again, because once the constraints have asked for a clock arrival the timer keeps each net's
# reduced model, and the output loads set after that would not reach it.
read_spef $env(SPEF)

write_timing_model -library_name [file rootname [file tail $env(LIBERTY)]] -cell_name rpq $env(LIBERTY)

if {$env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(LEF)

  # The keep-out is left open on the layers it blocks in the block, M1 to M4 and the threshold implants, so that the
  # parent can place the sensor there. The abstract covers every layer over the whole outline otherwise.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] x1 y1 x2 y2
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
  set around {}
  foreach {a b c d} [list $left $bottom $right $y1 $left $y2 $right $top $left $y1 $x1 $y2 $x2 $y1 $right $y2] {
    append around [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($a) / $dbu}] [expr {double($b) / $dbu}] [expr {double($c) / $dbu}] [expr {double($d) / $dbu}]]
  }
  set whole [format "     RECT  %s %s %s %s ;\n" [expr {$left / $dbu}] [expr {$bottom / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]

  set file [open $env(LEF)]
  set text [read $file]
  close $file
  set opened 0
  foreach layer {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4} {
    set pattern "    LAYER $layer ;\n$whole"
    if {[string first $pattern $text] < 0} {
      error "the abstract has no whole-outline obstruction on $layer"
    }
    set text [string map [list $pattern "    LAYER $layer ;\n$around"] $text]
    incr opened
  }
  set file [open $env(LEF) w]
  puts -nonewline $file $text
  close $file
  puts "keep-out opened on $opened layers of the abstract"
}
