# Hand-off views of one corner, and the abstract with the slow one. Environment: ODB, LIBS, SDC (without
# set_driving_cell), CORNER, VIEWS, PLATFORM_DIR.
read_db $env(ODB)
foreach lib $env(LIBS) {
  read_liberty $lib
}

# port budgets against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $env(CORNER)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(VIEWS)/rpq_$env(CORNER).spef
write_timing_model $env(VIEWS)/rpq_$env(CORNER).lib

if {$env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS)/rpq.lef
}
