# Worst paths and slews of the revision's new wires at one corner, timed with the hand-off SPEF as sign-off times
# them. Environment: DEF, LEFS, LIBS, SDC, SPEF, CORNER, SLEW_LIMIT_PS.
foreach name {DEF LEFS LIBS SDC SPEF CORNER SLEW_LIMIT_PS} {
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
read_def $env(DEF)
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set nets [get_nets -quiet m1_*]
if {[llength $nets] == 0} {
  puts "FAIL: no net of the revision (m1_*) in [file tail $env(DEF)]"
  exit 1
}
puts "corner $env(CORNER): [llength $nets] new nets"

# worst setup and hold through the new wires, by endpoint
foreach delay {max min} {
  set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 8 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL: no $delay path through the new nets"
    exit 1
  }
  puts [format "%s paths through the new wires" [expr {$delay eq "max" ? "setup" : "hold"}]]
  foreach path $paths {
    puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set path [lindex [find_timing_paths -from [get_cells u_marker.outstanding_q*] -through $nets -path_delay $delay] 0]
  puts [format "  %8.1f ps  %s -> %s, the worst from a slot register" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# transition at every load of the new nets, and of the existing nets that the taps load
set worst 0
set worst_pin ""
set taps [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets m1_*_tap] \
  -filter "direction == output"]] -filter "direction == input"]]
set slews {}
foreach net [concat $nets $taps] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    lappend slews [list $slew [get_full_name $pin] [get_full_name $net]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts [format "  %6.1f ps at %s on %s" {*}$entry]
}
puts [format "worst transition on the new and tapped nets: %.1f ps at %s (at most %s)" $worst $worst_pin \
  $env(SLEW_LIMIT_PS)]
foreach net $taps {
  set slews [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_property $pin slew_max}]
  puts [format "  tapped %s: %.1f ps" [get_full_name $net] [tcl::mathfunc::max {*}$slews]]
}
if {$worst > $env(SLEW_LIMIT_PS)} {
  puts "FAIL: transition over the limit on a new or tapped net"
  exit 1
}
puts "PASS"
