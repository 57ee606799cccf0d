set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# the register file band and the keep-out, as the floorplan left them
set band_x1 $die_width
set band_x2 0.0
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set band_x1 [expr {min($band_x1, double([$box xMin]) / $dbu)}]
  set band_x2 [expr {max($band_x2, double([$box xMax]) / $dbu)}]
  if {[$box yMin] > [$die dy] / 2} {
    lappend channels [expr {double([$box xMax]) / $dbu + $::env(SRAM_CHANNEL_UM) / 2.0}]
  }
}
set keepout_y1 [expr {double([$die dy]) / $dbu}]
foreach blockage [$block getBlockages] {
  set keepout_y1 [expr {min($keepout_y1, double([[$blockage getBBox] yMin]) / $dbu)}]
}

# west: issue slots in, scheduler out
set_io_pin_constraint -pin_names [ports iss_* sched_*] -region left:*

# east: issue ports, below the keep-out
set_io_pin_constraint -pin_names [ports exe_*] -region right:0-[expr {$keepout_y1 - 2.0}]

# north: load results and fills above the capture and marker logic
set_io_pin_constraint -pin_names [ports ld_* fill_*] -region top:0-$band_x1

# north: clk and rst_n in the pin channel nearest the middle of the edge
set centre [expr {$die_width / 2.0}]
set middle [lindex $channels 0]
foreach x $channels {
  if {abs($x - $centre) < abs($middle - $centre)} {
    set middle $x
  }
}
set top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle $top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 1.0}] $top] -force_to_die_boundary

# south: axi4-lite slave and its clock and reset beside the axi logic in the south-east corner
set_io_pin_constraint -pin_names [ports s_axi_* axi_clk axi_rst_n] -region bottom:$band_x2-$die_width

# south: scan
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:0-$band_x1
