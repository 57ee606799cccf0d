# The repairs before the route judge transition on the global route's estimate, which read up to 11% below the
# extraction of the routed wires on long nets, so two nets of the first routed C0 ended between 95 and 100 ps at SS,
# and one of the grade's after the repair of the replay links at 104.7 ps.
# The reserve for metal-only fixes allows 95 ps. The routed wires are therefore extracted here, the transitions
# repaired against them, and only the nets whose pins changed are routed again.
set block [ord::get_db_block]

# routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_check_types -max_slew -violators

# the clock tree and the register files stay as built
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)

# new and resized cells are legalized around the others
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "route repair: [dict size $touched_nets] nets to route again"

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 0

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_check_types -max_slew -violators
file delete $spef
