# Traces every scan chain of a layout and writes its netlist for the shift simulation.
# Environment: CHECK_DEF, CHECK_LEFS, NETLIST (written), CHAINS (written, one plusarg a line).
foreach name {CHECK_DEF CHECK_LEFS NETLIST CHAINS} {
  if {![info exists env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# buffers and delay cells pass a value on, inverters flip it
proc repeater {master} {
  if {[regexp {^(BUF|HB|CKBUF)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return ""
}

# scan inputs and scan_out ports that a net reaches through repeaters, each with the inversions on the way
proc scan_targets {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $parity]
      continue
    }
    set flip [repeater $master]
    if {$flip ne "" && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_targets $output [expr {$parity ^ $flip}]]
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through the tree's repeaters and the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[repeater $master] ne ""} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# synchronizer stages carry an asynchronous reset or set, or keep the name of the synchronizer's register
proc synchronizer_stage {inst} {
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    return 1
  }
  string match *_reset.stages* [$inst getName]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend scan_inputs $chain
  }
}
set scan_inputs [lsort -integer $scan_inputs]
if {![llength $scan_inputs]} {
  fail "no scan_in ports"
}

set plusargs [list "+chains=[llength $scan_inputs]"]
set chained 0
foreach chain $scan_inputs {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set targets [scan_targets $net 0]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set parity 0
  while {1} {
    if {[llength $targets] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      fail "chain $chain forks or stops after $where ([llength $targets] scan loads)"
      break
    }
    lassign [lindex $targets 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    incr length
    set root [clock_root [$object findITerm CLK]]
    if {$root eq ""} {
      fail "no clock port found behind $name"
    } elseif {$root ni $clocks} {
      lappend clocks $root
    }
    if {[synchronizer_stage $object]} {
      fail "chain $chain holds the reset synchronizer flop $name"
    }
    set last $object
    set output [[$object findITerm QN] getNet]
    if {$output eq "NULL"} {
      fail "$name on chain $chain has no QN net"
      break
    }
    set targets [scan_targets $output [expr {$parity ^ 1}]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    if {$end ne ""} {
      fail "chain $chain ends on $end"
    }
    continue
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
    continue
  }
  if {[llength $clocks] != 1} {
    fail "chain $chain runs on clocks {$clocks}"
  }
  incr chained $length
  lappend plusargs "+length_$chain=$length" "+invert_$chain=$parity"
  puts [format "chain %2d: %5d flops on %-8s %s, last %s" $chain $length [join $clocks ,] \
    [expr {$parity ? "inverting" : "upright"}] [$last getName]]
}

if {$chained != [dict size $scan_flops]} {
  fail "$chained of [dict size $scan_flops] scan flops are on chains"
}

# the netlist is written even for a broken layout, so that the simulation can be shown to fail on it too
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

set file [open $env(CHAINS) w]
puts $file [join $plusargs \n]
close $file
puts "PASS: [llength $scan_inputs] chains, $chained scan flops"
