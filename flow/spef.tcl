# Hand-off SPEF of a routed layout, extracted in openroad as sign-off extracts it. Environment: LEFS, DEF, RULES,
# SPEF.
foreach name {LEFS DEF RULES SPEF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# The LEFs give the cut layers no resistance. These are the platform's via values (setRC.tcl gives them in kilo-ohms,
# and none for V9, which takes V8's), in ohms on the database layers as the extraction reads them.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    puts "Error: the technology has no cut layer $layer"
    exit 1
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RULES)
write_spef $env(SPEF)
puts "wrote [file tail $env(SPEF)]"
