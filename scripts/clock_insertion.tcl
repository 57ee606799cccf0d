# Insertion delay of each clock from its port, and the offset that the clk and axi_clk ports may have against each
# other, at one corner. Environment: DEF, LEFS, LIBS, SDC, SPEF, CORNER.
foreach name {DEF LEFS LIBS SDC SPEF CORNER} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $env(DEF) $env(SDC) $env(SPEF)] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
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

# port budgets on the built tree, as sign-off reads them
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set failures {}

proc fail {text} {
  lappend ::failures $text
}

# rising-edge arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }

  # a pin that no rising edge reaches reads as infinite
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# worst path from one clock to the other as its slack, start and end, or nothing where no path is timed between them
proc worst_path {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# register file clock pins, by the clock that reaches them
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend macro_pins [get_name $clock] $pin
    }
  }
}

# Latencies count from the clock edge at the port, so they hold the delay of the driving cell of the constraints.
puts "corner $env(CORNER), [file tail $env(DEF)], [file tail $env(SDC)], parasitics [file tail $env(SPEF)]"
puts [format "%-8s %-14s %6s %8s %8s %8s %8s" clock sinks pins min mean max spread]
set means {}
foreach clock {clk axi_clk} {
  set groups {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    dict lappend groups registers $pin
  }
  if {[dict exists $macro_pins $clock]} {
    dict set groups "register files" [dict get $macro_pins $clock]
  }
  if {![dict exists $groups registers]} {
    fail "$clock reaches no register"
    continue
  }
  dict for {group pins} $groups {
    set values {}
    foreach pin $pins {
      set value [arrival $pin]
      if {$value eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
      }
      lappend values $value
    }
    if {![llength $values]} continue
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $group $mean
    puts [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] [lindex $values 0] $mean \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  # sign-off's reference for the port budgets
  puts [format "%-8s budget reference, mean arrival at its registers, %.1f ps" $clock [mean_clock_arrival $clock]]
}

# A lag of axi_clk behind clk at the ports shortens the hold of clk to axi_clk and the setup of axi_clk to clk, and a
# lead the other two.
set lag {}
set lead {}
foreach {from to delay bound} {
  clk axi_clk min lag axi_clk clk max lag clk axi_clk max lead axi_clk clk min lead
} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst [worst_path $from $to $delay]
  if {$worst eq ""} {
    puts [format "%-8s to %-8s %-5s no timed path" $from $to $check]
    continue
  }
  lassign $worst slack start end
  puts [format "%-8s to %-8s %-5s slack %6.1f ps, %s to %s" $from $to $check $slack $start $end]
  lappend $bound $slack
}
foreach bound {lag lead} {
  if {[llength [set $bound]]} {
    puts [format "axi_clk may $bound clk at the ports by %.1f ps" [tcl::mathfunc::min {*}[set $bound]]]
  } else {
    puts "axi_clk may $bound clk at the ports by any amount, since no path bounds it"
  }
}
if {[dict exists $means clk registers] && [dict exists $means axi_clk registers]} {
  puts [format "axi_clk mean insertion less clk mean insertion %.1f ps" \
    [expr {[dict get $means axi_clk registers] - [dict get $means clk registers]}]]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
