set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width 0.054
set row_height 0.270

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# Row pieces narrower than min_width beside the cut are removed as well, since they would get no tap.
proc cut_rows {x1 y1 x2 y2 min_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMax]] <= $y1 || [to_um [$box yMin]] >= $y2} continue
    if {[to_um [$box xMax]] <= $x1 || [to_um [$box xMin]] >= $x2} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {int(floor(($x1 * $dbu - $row_x1) / double($pitch)))}]
    if {$left * $pitch >= $min_width * $dbu} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $left $pitch
    }
    set east_x [expr {$row_x1 + int(ceil(($x2 * $dbu - $row_x1) / double($pitch))) * $pitch}]
    set right [expr {($row_x2 - $east_x) / $pitch}]
    if {$right * $pitch >= $min_width * $dbu} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $right $pitch
    }
  }
}

set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]
set die_x2 [to_um [$die xMax]]
set die_y2 [to_um [$die yMax]]

# register files, even bank along the north edge and odd bank along the south edge
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 12} {
  error "expected 12 fakeregfile_64x64 instances, found [llength $srams]"
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [to_um [$master getWidth]]
set sram_height [to_um [$master getHeight]]
set channel $::env(SRAM_CHANNEL_UM)
set sram_pitch [expr {$sram_width + $channel}]
set band_width [expr {6 * $sram_pitch}]
set band_x1 [snap [expr {($core_x1 + $core_x2 - $band_width) / 2}] $site_width $core_x1]
set north_y [snap [expr {$core_y2 - $sram_height}] $row_height $core_y1]
set south_y $core_y1

# The pins lie on the west edge of the master, so MY and R180 turn them east, toward each row's channel. The clock and
# enable pins sit at the top of the master, so the north row is R180 and the south row MY to bring them next to the
# rows of the band, where their clock drivers are placed.
for {set index 0} {$index < 12} {incr index} {
  set name [lindex $srams $index]
  set x [expr {$band_x1 + ($index % 6) * $sram_pitch}]
  if {$index < 6} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R180 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MY -exact
  }
}

# The router reaches the M4 pins only on M4 tracks, so each row moves toward the band by less than one track pitch
# until the pins lie on them.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
for {set index 0} {$index < 12} {incr index} {
  set inst [$block findInst [lindex $srams $index]]
  set pin [[$inst findITerm rclk] getBBox]
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$index < 6} {
    $inst setLocation $x [expr {$y - $offset}]
  } else {
    $inst setLocation $x [expr {$y + ($track_step - $offset) % $track_step}]
  }
  $inst setPlacementStatus FIRM
}

# pin channels stay free of rows, for the escape of the register file pins
for {set column 0} {$column < 6} {incr column} {
  set x [expr {$band_x1 + $column * $sram_pitch + $sram_width}]
  cut_rows $x [expr {$north_y - 0.001}] [expr {$x + $channel}] $core_y2 10.0
  cut_rows $x $south_y [expr {$x + $channel}] [expr {$south_y + $sram_height + 0.001}] 10.0
}

# keep-out for the sensor, east of the north row, 44 um tall at the plan's proportions, 4 um off the north and east edges
set keepout_area [expr {$::env(KEEPOUT_SHARE) * [to_um [$die dx]] * [to_um [$die dy]]}]
set keepout_height [expr {sqrt($keepout_area * 44.0 / 38.0)}]
set keepout_width [expr {$keepout_area / $keepout_height}]
set keepout_x2 [snap [expr {$die_x2 - 4.0}] $site_width $core_x1]
set keepout_y2 [snap [expr {$die_y2 - 4.0}] $row_height $core_y1]
set keepout_x1 [snap [expr {$keepout_x2 - $keepout_width}] $site_width $core_x1]
set keepout_y1 [snap [expr {$keepout_y2 - $keepout_height}] $row_height $core_y1]
if {$keepout_x1 < $band_x1 + $band_width} {
  error "keep-out at x $keepout_x1 overlaps the register file band, which ends at [expr {$band_x1 + $band_width}]"
}
set box [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# rows stop two rows short of the keep-out, so that no rail or tap straddles its routing blockage
cut_rows [expr {$keepout_x1 - 0.216}] [expr {$keepout_y1 - 0.54}] [expr {$keepout_x2 + 0.216}] [expr {$keepout_y2 + 0.54}] 10.0
puts [format "keep-out %.2f %.2f %.2f %.2f, %.1f um2" $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2 [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]]
