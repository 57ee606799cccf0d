# The outline is sized from the scan netlist, so each DFFHQN counts at the area of its SDFH twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# A given outline is kept, and only its starting utilization is reported.
set margin 1.08
if {[info exists ::env(DIE_AREA)]} {
  lassign $::env(DIE_AREA) - - die_width die_height
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $::env(KEEPOUT_SHARE) * $die_width * $die_height}]
  puts [format "outline %.2f x %.2f um given, starting utilization %.1f%% from %.1f um2 of scan cells and %.1f um2 of macros" \
    $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $free}] $cell_area $macro_area]
  return
}

# outline W = aspect * H; (W - 2m)(H - 2m) - share * W * H = (cells + macros) / utilization
set aspect $::env(OUTLINE_ASPECT)
set share $::env(KEEPOUT_SHARE)
set free [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set a [expr {$aspect * (1.0 - $share)}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $free}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {$aspect * $height}]

# core on whole sites and an even number of rows
set site_width 0.054
set row_height 0.270
set core_width [expr {round(($width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline %.2f x %.2f um from %.1f um2 of scan cells and %.1f um2 of macros" $die_width $die_height $cell_area $macro_area]
