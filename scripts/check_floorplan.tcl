# Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets. Environment: DEF, LEFS.
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# the final report drops the routing blockages from a routed DEF, so its wires are checked instead
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc fail {text} {
  lappend ::failures $text
}

proc area {box} {
  expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

# flow settings
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name target} {START_UTILIZATION 0.50 KEEPOUT_SHARE 0.08 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] != $target} {
    fail "flow/config.mk sets $name to [expr {[dict exists $settings $name] ? [dict get $settings $name] : "nothing"}], the plan says $target"
  }
  dict set settings $name $target
}

# outline: 3:2, wider than tall
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.5) > 0.015} {
  fail [format "outline aspect %.3f, expected 3:2" $aspect]
}

# keep-out: one hard placement blockage with routing blockages on M1 to M4 over the same box
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  fail "[llength $blockages] placement blockages, expected the keep-out alone"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_area [area $keepout]
set keepout_share [expr {$keepout_area / [area $die]}]
if {abs($keepout_share - [dict get $settings KEEPOUT_SHARE]) > 0.005} {
  fail [format "keep-out is %.2f%% of the outline, target %.0f%%" [expr {100 * $keepout_share}] [expr {100 * [dict get $settings KEEPOUT_SHARE]}]]
}
if {[[lindex $blockages 0] isSoft]} {
  fail "keep-out placement blockage is soft"
}
if {[$die xMax] - [$keepout xMax] < 4 * $dbu || [$die yMax] - [$keepout yMax] < 4 * $dbu} {
  fail "keep-out lies under 4 um from the north or east edge"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] != [$keepout xMin] || [$box yMin] != [$keepout yMin] || [$box xMax] != [$keepout xMax] || [$box yMax] != [$keepout yMax]} {
    fail "routing blockage on $layer does not match the keep-out"
  }
  lappend blocked_layers $layer
}
if {(!$routed || $blocked_layers ne {}) && [lsort $blocked_layers] ne {M1 M2 M3 M4}} {
  fail "keep-out blocks routing on [lsort $blocked_layers], expected M1 M2 M3 M4"
}

# register files: twelve, upright, north row R180 and south row MY so that the pins face east and the clock pins face the band
set macro_area 0.0
set cell_area 0.0
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $box]}]
    set orient [$inst getOrient]
    set expected [expr {[$box yMin] > $middle ? "R180" : "MY"}]
    if {$orient ne $expected} {
      fail "register file [$inst getName] has orientation $orient, expected $expected"
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $box]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst isPlaced] && $x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
if {$macros != 12} {
  fail "$macros register files, expected 12"
}

# utilization over the core less the keep-out; port buffers and repair add a few points to the start
set utilization [expr {($cell_area + $macro_area) / ([area $core] - $keepout_area)}]
set start [dict get $settings START_UTILIZATION]
if {$routed} {
  puts [format "utilization %.1f%% after routing, with the clock tree and hold buffers, not judged" [expr {100 * $utilization}]]
} elseif {$utilization < $start - 0.02 || $utilization > $start + 0.06} {
  fail [format "utilization %.1f%%, expected %.0f%% at the start and at most 6 points more once placed" [expr {100 * $utilization}] [expr {100 * $start}]]
}

# pins by edge; the issue ports also stay below the keep-out
set edges {
  iss_* west sched_* west exe_* east ld_* north fill_* north clk north rst_n north
  s_axi_* south axi_clk south axi_rst_n south scan_* south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no edge in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
    fail "port $name is above M7"
  }
  set edge ""
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  if {$edge ne $expected} {
    fail "port $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, expected $expected"
  }
  if {$expected eq "east" && [$box yMax] > [$keepout yMin]} {
    fail "port $name is beside the keep-out"
  }
}

# routing layers: signals up to M7, M8 and M9 for supplies alone
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "flow/config.mk routes signals up to [dict get $settings MAX_ROUTING_LAYER], expected M7"
}
# keep-out: no signal wire on M1 to M4 over it
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set keepout_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    incr wires
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
    if {$level <= $keepout_level && [$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax]
        && [$shape yMax] > [$keepout yMin] && [$shape yMin] < [$keepout yMax]} {
      fail "net [$net getName] crosses the keep-out on [$layer getName]"
      break
    }
  }
}
if {$routed} {
  puts "$wires wire segments checked against the keep-out and the top signal layer"
}

# scan chains: sixteen, each from scan_in to scan_out through SDFH flops of one clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# the scan inputs that a net reaches through buffers and inverters, and the scan output port if it reaches one
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set clocks {}
  set length 0
  set end ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set root [clock_root [$flop findITerm CLK]]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set end [lindex $loads 0 1]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end on scan_out\[$chain\]: [llength $loads] loads after $length flops"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk axi_clk}} {
    fail "chain $chain runs on clocks {$clocks}"
  }
  incr chained $length
  puts [format "chain %2d: %5d flops on %s" $chain $length $clocks]
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
}

# gated register-file clocks: each bank's rclk from its own read gate and wclk from its own write gate
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  set levels 0
  while {$levels < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [list "" $levels "port [$bterm getName]"]
      }
    }
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      return [list "" $levels "[llength $drivers] drivers on net [$net getName]"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $inst $levels ""]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list "" $levels "[$inst getName] ($master)"]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" $levels "[$inst getName] with its input open"]
    }
    set net [$input getNet]
    incr levels
  }
  return [list "" $levels "a loop of buffers"]
}

if {[info exists env(GATED_REGISTER_FILES)] && $env(GATED_REGISTER_FILES) eq "1"} {
  set register_files {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {(u_sram_(?:even|odd)_\d+)\.} [$inst getName] -> name]} {
      dict lappend register_files $name $inst
    }
  }
  set gates {}
  foreach bank {even odd} {
    for {set index 0} {$index < 6} {incr index} {
      set name u_sram_${bank}_$index
      set found [expr {[dict exists $register_files $name] ? [dict get $register_files $name] : {}}]
      if {[llength $found] != 1} {
        fail "[llength $found] register files named $name, expected 1"
        continue
      }
      set inst [lindex $found 0]
      set nets {}
      foreach {pin kind} {rclk read wclk write} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          fail "[$inst getName] $pin is not connected"
          continue
        }
        lappend nets [$iterm getNet]
        lassign [clock_gate_of $iterm] gate levels source
        if {$gate eq ""} {
          fail "[$inst getName] $pin traces back to $source, not to a clock gate"
          continue
        }
        if {![regexp "(?:^|\\.)u_${bank}_${kind}_gate\\." [$gate getName]]} {
          fail "[$inst getName] $pin is driven from [$gate getName], expected u_${bank}_${kind}_gate"
        }
        dict lappend gates [$gate getName] $levels
      }
      if {[llength $nets] == 2 && [lindex $nets 0] eq [lindex $nets 1]} {
        fail "[$inst getName] rclk and wclk share net [[lindex $nets 0] getName]"
      }
    }
  }
  foreach gate [lsort [dict keys $gates]] {
    set levels [lsort -integer -unique [dict get $gates $gate]]
    set depth [expr {[llength $levels] == 1 ? $levels : "[lindex $levels 0] to [lindex $levels end]"}]
    puts "clock gate $gate: [llength [dict get $gates $gate]] register-file clock pins, buffer levels $depth"
  }
  if {[dict size $gates] != 4} {
    fail "[dict size $gates] clock gates drive the register files, expected 4"
  }
}

puts [format "outline %.2f x %.2f um, %.0f um2, aspect %.3f" $die_width $die_height [area $die] $aspect]
puts [format "utilization %.1f%%, keep-out %.2f%% of the outline, %d register files, %d scan flops" \
  [expr {100 * $utilization}] [expr {100 * $keepout_share}] $macros $scan_flops]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "floorplan check passed"
