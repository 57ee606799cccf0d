# Environment: ODB, SDC, MODE (func or shift), LIBS.
read_db $env(ODB)
foreach lib $env(LIBS) {
  read_liberty $lib
}
set failures {}

# constraints that match nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [matched_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set unmatched {}
read_sdc $env(SDC)
foreach query $queries {
  rename $query {}
  rename matched_$query $query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# endpoints; in shift mode a clock gate held open by scan_en stops the timer's clock, so only the functional mode counts
if {$env(MODE) eq "func"} {
  sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[string trim $report] ne ""} {
    lappend failures "unconstrained:\n$report"
  }
}

# register files
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, expected 12"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getSWires]] == 0} {
    lappend failures "supply net $net has no grid"
  } elseif {[catch {check_power_grid -net $net -dont_require_terminals} connected] || !$connected} {
    lappend failures "supply net $net is not in one piece with every cell and register file on it"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "stage checks passed: $env(MODE)"
