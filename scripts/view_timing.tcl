# The hand-off netlist timed at SS with its SPEF and functional SDC, against sign-off's setup figure.
# Environment: LEFS, NETLIST, LIBS, SPEF, SDC, SIGNOFF_PS, TOLERANCE_PS.
foreach name {LEFS NETLIST LIBS SPEF SDC SIGNOFF_PS TOLERANCE_PS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

foreach lef $env(LEFS) {
  read_lef $lef
}
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design rpq
read_spef $env(SPEF)

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# again, so that the output loads reach the reduced nets
read_spef $env(SPEF)

# every driver with a load must have its wires, while unloaded outputs and ties have none
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "FAIL: no annotation report for $env(SPEF)"
  exit 1
}
set loaded {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "unannotated drivers: $unannotated, with a load: [llength $loaded]"
if {[llength $loaded]} {
  puts "FAIL: [llength $loaded] drivers with a load have no wires in [file tail $env(SPEF)], first [lindex $loaded 0]"
  exit 1
}

set ports 0
foreach port [get_ports *] {
  incr ports
}
puts [format "read back %s: %d ports" [file tail $env(NETLIST)] $ports]

report_checks -path_delay max -format full_clock_expanded -digits 2
set wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set difference [expr {abs($wns - $env(SIGNOFF_PS))}]
set summary [format "setup WNS at SS %+.2f ps from %s, sign-off %+.2f ps, %.2f ps apart (at most %s)" \
  $wns [file tail $env(SPEF)] $env(SIGNOFF_PS) $difference $env(TOLERANCE_PS)]
if {$difference > $env(TOLERANCE_PS)} {
  puts "FAIL: $summary: the read-back differs from sign-off"
  exit 1
}
puts "PASS: $summary"
