# Port slacks of one corner, with the clock ideal at the ports and every port delay zero. With NETLIST and SPEF the
# routed netlist is timed and the slacks go to SLACKS, with a wrapper of the block's ports in WRAPPER. With VIEW the
# Liberty view is timed inside that wrapper, and each port's slacks must lie within TOLERANCE_PS of the netlist's.
# Environment: LIBS, SDC (the constraints that the views were written with), SLACKS, WRAPPER, and NETLIST and SPEF,
# or VIEW and TOLERANCE_PS.
foreach name {LIBS SDC SLACKS WRAPPER} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set flat [expr {[info exists env(NETLIST)] && $env(NETLIST) ne ""}]

foreach lib $env(LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $env(NETLIST)
  link_design rpq
  read_spef $env(SPEF)
} else {
  read_liberty $env(VIEW)
  read_verilog $env(WRAPPER)
  link_design rpq_view_top
}

# The clocks, uncertainty, loads, derates and reset exceptions that the views were written with. The port delays are
# left out: the budgets in the constraints count from the mean arrival at the port registers, which the view holds
# inside its arcs, so both sides are timed from the clock edge at the port instead.
set file [open $env(SDC)]
set kept {}
set bounded {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty|set_load|set_timing_derate|set_max_delay|set_false_path) } $line]} {
    append kept "$line\n"
  }
  if {[regexp {^set_max_delay .*-ignore_clock_latency -from \[get_ports (\S+)\]$} $line -> name]} {
    lappend bounded $name
  }
}
close $file
set ::clock_tree_built 1
eval $kept
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk axi_clk}]]
set_output_delay 0 -clock clk [all_outputs]
# the view gives its insertion delay as clock-tree arcs, which count only with the clocks propagated
set_propagated_clock [all_clocks]
if {$flat} {
  read_spef $env(SPEF)
}

# a port's slack is its worst over every path through it
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set slacks {}
foreach name $ports {
  if {$name in {clk axi_clk}} continue
  set port [get_ports $name]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]

  # an input that nothing reads has no arc in the view
  if {$flat && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      set setup unread
      set hold unread
    }
  }
  dict set slacks $name [list $setup $hold]
}
puts "[dict size $slacks] ports timed"

if {$flat} {
  set file [open $env(SLACKS) w]
  dict for {name pair} $slacks {
    puts $file "$name [join $pair { }]"
  }
  close $file

  # the wrapper names every bus as the block does, so that both sides take the same names
  set buses {}
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $direction $bit]
    } else {
      dict lappend buses $name [list $direction ""]
    }
  }
  set file [open $env(WRAPPER) w]
  puts $file "module rpq_view_top ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lmap pair $bits {lindex $pair 1}]
    if {[lindex $indices 0] eq ""} {
      puts $file "  $direction $bus;"
    } else {
      puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
    }
  }
  puts $file "  rpq block ([join [lmap bus [dict keys $buses] {format .%s(%s) $bus $bus}] {, }]);"
  puts $file "endmodule"
  close $file
  exit 0
}

# compare with the netlist's slacks
set file [open $env(SLACKS)]
set reference {}
foreach line [split [string trim [read $file]] "\n"] {
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $file
if {[dict size $reference] != [dict size $slacks]} {
  puts "FAIL: the netlist has [dict size $reference] timed ports and the view [dict size $slacks]"
  exit 1
}

set worst {0 "" ""}
set compared 0
set misses 0
foreach check {setup hold} index {0 1} {
  set unconstrained 0
  set unread 0
  foreach name [dict keys $reference] {
    set expected [string tolower [lindex [dict get $reference $name] $index]]
    set measured [string tolower [lindex [dict get $slacks $name] $index]]
    # A bound that ignores the clock latency leaves out the view's clock-tree arc as well, while the view's check
    # arc already counts from the clock at the register, so the two cannot agree.
    if {$check eq "setup" && $name in $bounded} {
      puts [format "%s setup slack %s ps in the view, %s ps in the netlist: a bound without clock latency, not compared" \
        $name $measured $expected]
      continue
    }
    if {$expected eq "unread" && $measured eq "inf"} {
      incr unread
      continue
    }
    if {![string is double -strict $expected] || ![string is double -strict $measured]} {
      puts "FAIL: $name has no $check slack on one side (netlist '$expected', view '$measured')"
      incr misses
      continue
    }
    if {$expected eq $measured && $expected in {inf -inf}} {
      incr unconstrained
      continue
    }
    set difference [expr {$measured - $expected}]
    incr compared
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $name $check]
    }
    if {abs($difference) > $env(TOLERANCE_PS)} {
      if {$misses < 10} {
        puts [format "FAIL: %s %s slack %.2f ps in the view, %.2f ps in the netlist" $name $check $measured $expected]
      }
      incr misses
    }
  }
  puts "$check: $unread inputs read by nothing, $unconstrained ports unconstrained on both sides"
}

set summary [format "%s: %d port slacks compared, largest difference %+.2f ps (%s %s), at most %s" \
  [file tail $env(VIEW)] $compared {*}$worst $env(TOLERANCE_PS)]
if {$misses} {
  puts "FAIL: $summary, $misses beyond it"
  exit 1
}
puts "PASS: $summary"
