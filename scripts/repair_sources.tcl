# Buffers of one flow stage by class, and where ODB is the stage before timing-driven placement, the limits that
# repair would meet there. Environment: ODB, STAGE, LIBS, SDC, SLEW_MARGIN, PROBE (1 for the repair).
read_db $env(ODB)
set block [ord::get_db_block]

# classes by the names that the repairs give their cells
set classes {
  hold {^hold\d+$}
  port {^(input|output)\d+$|^port_buffer_\d+$}
  slew {^load_slew\d+$}
  capacitance {^max_cap\d+$}
  length {^(wire|max_length)\d+$}
  fanout {^(split|fanout)\d+$}
  rebuffer {^rebuffer\d+$}
}
set counts [dict create]
foreach {class pattern} $classes {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
  foreach {class pattern} $classes {
    if {[regexp $pattern [$inst getName]]} {
      dict incr counts $class
      break
    }
  }
}
puts -nonewline "stage $env(STAGE):"
dict for {class count} $counts {
  puts -nonewline " $class $count"
}
puts ""

if {$env(PROBE) != 1} {
  exit
}

# the electrical limits met on the placement before timing-driven placement repairs it
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_sdc $env(SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin $env(SLEW_MARGIN) -verbose
