# Each register-file gate drives its six pins through strong drivers in its bank row, each at the middle of the pins
# that it drives, and is fed from the tree net that lands those pins within A0's register-file latency range at the
# slow corner. The six pins take 150 fF, on which the strongest buffer of the kit has a transition of about 130 ps at
# the slow corner, so one driver can't keep them within the 100 ps limit.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(REGISTER_FILE_LATENCY_PS) earliest latest
set middle [expr {($earliest + $latest) / 2.0}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a tree net, through clock buffers and inverters only
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc pin_latencies {pins} {
  set values {}
  foreach {name pin} $pins {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    lappend values [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  return [lsort -real $values]
}

# a gate's clock pin on a net through a chain of delay buffers, placed from the gate away from its drivers
proc delay_chain {clock_pin net count bank kind x gate_y driver_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(REGISTER_FILE_DELAY_BUFFER)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr {$driver_y < $gate_y ? $row_height : -$row_height}]
  set chain {}
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $master ${bank}_${kind}_clock_delay_$index]
    set delayed [odb::dbNet_create $block ${bank}_${kind}_clock_delayed_$index]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $delay setLocation $x [expr {$gate_y + ($index + 1) * $step}]
    $delay setPlacementStatus PLACED
    lappend chain $delay
    set feed $delayed
  }
  $clock_pin connect $feed
  estimate_parasitics -placement
  return $chain
}

proc remove_chain {clock_pin chain} {
  $clock_pin disconnect
  foreach delay $chain {
    set output [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
}

set_propagated_clock [all_clocks]

# pins of each gate, as the tree's preparation took them off
set gate_pins [dict create]
foreach {name pin net_name} $::sram_clock_nets {
  set gate [[net_driver [$block findNet $net_name]] getInst]
  dict lappend gate_pins [$gate getName] $name $pin
}

# nets of the clk tree, with their pin locations
set tree_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[tree_root $net] ne "clk"} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  lappend tree_nets [list $net $points]
}
puts "clk tree nets: [llength $tree_nets]"

set driver_master [$db findMaster $::env(REGISTER_FILE_DRIVER)]
dict for {gate_name pins} $gate_pins {
  set gate [$block findInst $gate_name]
  regexp {u_(even|odd)_(read|write)_gate} $gate_name -> bank kind

  # the wrapper's gate cell is the smallest, and its output would take about 140 ps to reach the drivers
  $gate swapMaster [$db findMaster $::env(REGISTER_FILE_GATE_CELL)]

  # pins from west to east, and the row beside the bank
  set placed {}
  set box ""
  foreach {name pin} $pins {
    set sram [$block findInst $name]
    lassign [[$sram findITerm $pin] getAvgXY] found x y
    lappend placed [list $name $pin $x]
    set box [$sram getBBox]
  }
  set placed [lsort -integer -index 2 $placed]
  if {[$box yMin] > [[$block getDieArea] dy] / 2} {
    set y [expr {[$box yMin] - $row_height}]
    set gate_y [expr {$y - $row_height}]
  } else {
    set y [$box yMax]
    set gate_y [expr {$y + $row_height}]
  }
  set x [expr {([lindex $placed 0 2] + [lindex $placed end 2]) / 2}]

  # one driver for each group of pins, at the middle of its group
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set per_driver $::env(REGISTER_FILE_PINS_PER_DRIVER)
  for {set first 0} {$first < [llength $placed]} {incr first $per_driver} {
    set group [lrange $placed $first [expr {$first + $per_driver - 1}]]
    set index [expr {$first / $per_driver}]
    set driver [odb::dbInst_create $block $driver_master ${bank}_${kind}_clock_driver_$index]
    set pin_net [odb::dbNet_create $block ${bank}_${kind}_clock_pins_$index]
    $pin_net setSigType CLOCK
    [$driver findITerm A] connect $gated_net
    [$driver findITerm Y] connect $pin_net
    foreach entry $group {
      lassign $entry name pin
      [[$block findInst $name] findITerm $pin] connect $pin_net
    }
    $driver setLocation [expr {([lindex $group 0 2] + [lindex $group end 2]) / 2}] $y
    $driver setPlacementStatus PLACED
  }
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED

  # every net above the leaves and the six nearest leaf nets, tried as the gate's clock
  set leaves {}
  set trunks {}
  foreach entry $tree_nets {
    lassign $entry net points
    set best 1e30
    foreach {px py} $points {
      set best [expr {min($best, abs($px - $x) + abs($py - $gate_y))}]
    }
    if {[string match *leaf* [$net getName]]} {
      lappend leaves [list $net $best]
    } else {
      lappend trunks [list $net $best]
    }
  }
  set candidates [concat [lrange [lsort -real -index 1 $leaves] 0 5] $trunks]
  set clock_pin [$gate findITerm CLK]
  set results {}
  foreach entry $candidates {
    lassign $entry net distance
    $clock_pin connect $net
    estimate_parasitics -placement
    set latencies [pin_latencies $pins]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    set outside [expr {max($earliest - $low, $high - $latest, 0.0)}]
    lappend results [list $net $distance $low $high $outside]
    puts [format "  %s on %s, %.1f um away: pins at %.1f to %.1f ps" $gate_name [$net getName] \
      [expr {double($distance) / $dbu}] $low $high]
    $clock_pin disconnect
  }
  # A net that lands the pins early takes delay buffers in front of the gate. The delay of one buffer is measured
  # once, and each net is given the count of buffers that would bring its pins nearest the middle of the range. The
  # four best nets are then measured with that count and one buffer more and less, since a chain of buffers is
  # faster than their count times one, and the best centred landing is kept. The placement estimate differs from
  # the routed wires by several ps, so the landing is judged again on the routed layout.
  set delay_step 0.0
  set latest_early ""
  foreach result $results {
    lassign $result net distance low high outside
    if {$high < $earliest && ($latest_early eq "" || $high > [lindex $latest_early 3])} {
      set latest_early $result
    }
  }
  if {$latest_early ne ""} {
    lassign $latest_early net distance low high
    set chain [delay_chain $clock_pin $net 1 $bank $kind $x $gate_y $y]
    set delay_step [expr {[lindex [pin_latencies $pins] 0] - $low}]
    remove_chain $clock_pin $chain
  }
  set ranked {}
  foreach result $results {
    lassign $result net distance low high outside
    set delays 0
    if {$delay_step > 0} {
      set delays [expr {max(0, min(5, round(($middle - ($low + $high) / 2) / $delay_step)))}]
    }
    lappend ranked [list $net $delays [expr {abs(($low + $high) / 2 + $delays * $delay_step - $middle)}] $distance]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 2 $ranked] 0 3] {
    lassign $entry net predicted_delays predicted distance
    foreach delays [list [expr {$predicted_delays - 1}] $predicted_delays [expr {$predicted_delays + 1}]] {
      if {$delays < 0 || $delays > 6 || ($delays > 0 && $delay_step <= 0)} continue
      set chain [delay_chain $clock_pin $net $delays $bank $kind $x $gate_y $y]
      set latencies [pin_latencies $pins]
      set low [lindex $latencies 0]
      set high [lindex $latencies end]
      set error [expr {max($earliest - $low, $high - $latest)}]
      if {$best eq "" || $error < [lindex $best 4]} {
        set best [list $net $delays $low $high $error $distance]
      }
      remove_chain $clock_pin $chain
    }
  }
  lassign $best chosen delays low high error distance
  set chain [delay_chain $clock_pin $chosen $delays $bank $kind $x $gate_y $y]
  if {$low < $earliest - 5 || $high > $latest + 5} {
    error [format "the pins of %s land at best at %.1f to %.1f ps, far outside %s to %s ps" $gate_name $low $high \
      $earliest $latest]
  }
  foreach {name pin} $pins {
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    puts [format "    %s at (%.1f %.1f): %.1f ps, slew %.1f ps" [$iterm getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
      [get_property [get_pins [$iterm getName]] arrival_max_rise] [get_property [get_pins [$iterm getName]] slew_max]]
  }
  puts [format "%s fed from %s, %.1f um away, through %d delay buffers of %.1f ps: pins at %.1f to %.1f ps" \
    $gate_name [$chosen getName] [expr {double($distance) / $dbu}] $delays $delay_step $low $high]
}
estimate_parasitics -placement
