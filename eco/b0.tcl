# b0 hold and transition eco on the routed a0 database
# env: A0_ODB, B0_ODB, B0_DEF, B0_SDC, B0_TREE_SDC, SLOW_LIBS, FAST_LIBS, RCX_RULES, SETRC_TCL, HOLD_MARGIN_PS,
#      FILL_CELLS, REPORT_DIR

foreach name {A0_ODB B0_ODB B0_DEF B0_SDC B0_TREE_SDC SLOW_LIBS FAST_LIBS RCX_RULES SETRC_TCL HOLD_MARGIN_PS FILL_CELLS REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORT_DIR)

# database and both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(A0_ODB)

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
source $::env(SETRC_TCL)
set_propagated_clock [all_clocks]

# the report stage reads this copy, with the built tree's port budgets and propagated clocks
write_sdc $::env(B0_TREE_SDC)
# hold uncertainty of the b0 constraints, in ps
set b0_hold_uncertainty 10.0

set block [ord::get_db_block]

# parasitics of the routed a0 wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORT_DIR)/a0.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state {label} {
  set report_file $::env(REPORT_DIR)/$label.txt
  set channel [open $report_file w]
  puts $channel "setup_wns_ps [sta::worst_slack -max]"
  puts $channel "hold_wns_ps [sta::worst_slack -min]"
  close $channel
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -violators > $::env(REPORT_DIR)/${label}_slew.txt
  puts "$label: slew violators in [file tail $::env(REPORT_DIR)/${label}_slew.txt]"
}
report_state before

# frozen: the clock tree and the macros
set frozen_instances 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr frozen_instances
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "frozen clock drivers: $frozen_instances"

# a0 placement, to hold unchanged cells in place
set a0_master [dict create]
foreach inst [$block getInsts] {
  dict set a0_master [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# transition first, 5% inside the limit since sign-off's extraction reads slews up to 1% above the router's;
# then hold against the raised margin, setup kept non-negative
repair_design -slew_margin 5

# hold is repaired against 2.5 ps more uncertainty than the b0 constraints, since sign-off's extraction saw one
# fast-corner scan path 0.35 ps short where the router's saw 1.4 ps to spare
set_clock_uncertainty -hold [expr {$b0_hold_uncertainty + 2.5}] [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]

# only new and resized cells may move, and no further than 2 um
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_master $name] && [dict get $a0_master $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
}
detailed_placement -max_displacement 2
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# reroute the nets whose pins changed
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to reroute: [dict size $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 0

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(B0_ODB)
write_def $::env(B0_DEF)

# timing on the rerouted layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/b0.spef
read_spef -corner slow $::env(REPORT_DIR)/b0.spef
read_spef -corner fast $::env(REPORT_DIR)/b0.spef
report_state after
