# Holds a layout to the SLVT share and the hold-buffer area.
# Environment: CHECK_DEF, CHECK_LEFS, SLVT_LIMIT_PCT, HOLD_LIMIT_PCT, HOLD_PREFIX.
foreach name {CHECK_DEF CHECK_LEFS SLVT_LIMIT_PCT HOLD_LIMIT_PCT HOLD_PREFIX} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_prefix $env(HOLD_PREFIX)
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0

# logic cells only: register files, taps, fill and decap are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }

  # the router names the buffers of its hold repair by this prefix
  if {[string match "${hold_prefix}*" [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cells == 0} {
  puts "FAIL: no logic cells in $env(CHECK_DEF)"
  exit 1
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-22s %10s %10s" measure value limit]
puts [format "%-22s %10d" "logic cells" $cells]
puts [format "%-22s %10.1f" "cell area (um2)" $cell_area]
puts [format "%-22s %10d" "SLVT cells" $slvt]
puts [format "%-22s %10.2f %10s" "SLVT share (%)" $slvt_pct "<= $env(SLVT_LIMIT_PCT)"]
puts [format "%-22s %10d" "hold buffers" $hold_cells]
puts [format "%-22s %10.1f" "hold area (um2)" $hold_area]
puts [format "%-22s %10.2f %10s" "hold area share (%)" $hold_pct "< $env(HOLD_LIMIT_PCT)"]

set failed 0
if {$slvt_pct > $env(SLVT_LIMIT_PCT)} {
  puts "FAIL: SLVT cells exceed their share"
  set failed 1
}
if {$hold_pct >= $env(HOLD_LIMIT_PCT)} {
  puts "FAIL: hold buffers exceed their share of the cell area"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS"
