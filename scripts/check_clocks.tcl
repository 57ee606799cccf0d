# Insertion delay and skew of each clock at its registers, register files and port registers, and the worst
# transition on the clock network. Environment: CHECK_DEF, CHECK_LEFS, CHECK_LIBS, CHECK_SDC, CHECK_SPEF or
# CHECK_RC, SKIP_PORTS, PORT_SKEW_PCT, PORT_SKEW_PS, CLOCK_SLEW_PS.
foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC SKIP_PORTS PORT_SKEW_PCT PORT_SKEW_PS CLOCK_SLEW_PS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $env(CHECK_DEF)

# the constraints place the port budgets on the built tree
set clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# clock wires take their own estimate, so the clocks must be known first
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
  read_spef $env(CHECK_SPEF)
  set parasitics "from $env(CHECK_SPEF)"
} elseif {[info exists env(CHECK_RC)] && $env(CHECK_RC) ne ""} {
  source $env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "FAIL: neither CHECK_SPEF nor CHECK_RC is set"
  exit 1
}

set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc sta_pin {iterm} {
  get_pins -quiet [$iterm getName]
}

# clock latency of a rising edge at a pin, midway between its early and late arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# clock network: every net from a clock port through repeaters and clock gates
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port drives nothing"
    continue
  }
  lappend nets [list [$bterm getNet] $port]
}
set network_pins {}
set sinks {}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net root
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend network_pins $iterm
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $name]} {
      lappend nets [list [[$inst findITerm Y] getNet] $root]
    } elseif {[string match ICG* $name] && $pin eq "CLK"} {
      lappend nets [list [[$inst findITerm GCLK] getNet] $root]
    } elseif {[$master isBlock]} {
      dict lappend sinks "$root register_files" $iterm
    } elseif {$pin eq "CLK"} {
      dict lappend sinks "$root registers" $iterm
    }
  }
}

# registers that a port feeds or that feed a port, by the timing graph
set skipped {}
foreach pattern [concat $clock_ports $env(SKIP_PORTS)] {
  lappend skipped {*}[get_ports -quiet $pattern]
}
set inputs {}
foreach port [all_inputs] {
  if {$port ni $skipped} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {$port ni $skipped} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
dict for {group iterms} $sinks {
  lassign $group root kind
  if {$kind ne "registers"} continue
  foreach iterm $iterms {
    if {[dict exists $port_registers [get_full_name [[sta_pin $iterm] instance]]]} {
      dict lappend sinks "$root port_registers" $iterm
    }
  }
}

# latencies by clock and group
puts "parasitics $parasitics"
puts [format "%-8s %-15s %6s %8s %8s %8s %8s" clock sinks pins min mean max skew]
set means {}
foreach group [lsort [dict keys $sinks]] {
  lassign $group root kind
  set values {}
  foreach iterm [dict get $sinks $group] {
    set pin [sta_pin $iterm]
    set value [expr {$pin eq "" ? "" : [latency $pin]}]
    if {$value eq ""} {
      fail "no clock arrival at [$iterm getName]"
      continue
    }
    lappend values [list $value [$iterm getName]]
  }
  if {![llength $values]} continue
  set sorted [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  dict set means $root $kind $mean
  dict set spreads $root $kind [list $low $high $sorted]
  puts [format "%-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $root [string map {_ " "} $kind] [llength $values] \
    $low $mean $high [expr {$high - $low}]]
}

# port registers against their own mean and against the mean of all registers of their clock
foreach clock [all_clocks] {
  set root [get_full_name [lindex [get_property $clock sources] 0]]
  if {![dict exists $means $root port_registers]} {
    fail "no port registers found on $root"
    continue
  }
  set period [get_property $clock period]
  set limit [expr {max($env(PORT_SKEW_PCT) / 100.0 * $period, $env(PORT_SKEW_PS))}]
  lassign [dict get $spreads $root port_registers] low high sorted
  foreach reference {port_registers registers} {
    set mean [dict get $means $root $reference]
    set gap [expr {max($high - $mean, $mean - $low)}]
    set worst [expr {$high - $mean > $mean - $low ? [lindex $sorted end 1] : [lindex $sorted 0 1]}]
    puts [format "%-8s port registers within %5.1f ps of the mean of %-14s (limit %.1f ps), worst %s" \
      $root $gap [string map {_ " "} $reference] $limit $worst]
    if {$gap > $limit} {
      fail [format "%s port register %s lies %.1f ps from the mean of the %s, limit %.1f ps" $root $worst $gap \
        [string map {_ " "} $reference] $limit]
    }
  }
}
if {[dict exists $means clk registers] && [dict exists $means axi_clk registers]} {
  puts [format "axi_clk mean insertion less clk mean insertion %.1f ps" \
    [expr {[dict get $means axi_clk registers] - [dict get $means clk registers]}]]
}

# transition on every pin of the clock network
set worst_slew 0.0
set worst_pin ""
foreach iterm $network_pins {
  set pin [sta_pin $iterm]
  if {$pin eq ""} continue
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$iterm getName]
    }
  }
}
puts [format "clock pin transition worst %.1f ps at %s (limit %s ps), %d pins" $worst_slew $worst_pin \
  $env(CLOCK_SLEW_PS) [llength $network_pins]]
if {$worst_pin eq ""} {
  fail "no clock pin transition measured"
} elseif {$worst_slew > $env(CLOCK_SLEW_PS)} {
  fail [format "clock pin transition %.1f ps at %s exceeds %s ps" $worst_slew $worst_pin $env(CLOCK_SLEW_PS)]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS"
