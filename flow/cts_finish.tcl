set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# the clock port behind a net through buffers and inverters alone, or nothing behind a clock gate
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [input_net [$driver getInst]]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers of the ungated core tree
set leaves {}
set ports {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $ports $name]} continue
  set driver [driver_of $net]
  set port ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port [clock_port $net]
  }
  dict set ports $name $port
  if {$port eq "clk"} {
    lappend leaves [$driver getInst]
  }
}

# Each register file gets a driver of its own, on the nearest row below or above its clock pins, as a sibling of the
# nearest leaf buffer of the core tree, so that it is clocked with the registers around it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach {name pin net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  if {[info exists sram_net($name)]} {
    [$sram findITerm $pin] connect $sram_net($name)
    continue
  }
  set box [$sram getBBox]
  lassign [[$sram findITerm $pin] getAvgXY] found x y
  if {[$box yMin] > [[$block getDieArea] dy] / 2} {
    set y [expr {[$box yMin] - $row_height}]
  } else {
    set y [$box yMax]
  }
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $nearest]
  [$buffer findITerm Y] connect $net
  [$sram findITerm $pin] connect $net
  set sram_net($name) $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked beside %s, %.1f um away" $name [$nearest getName] [expr {double($best) / $dbu}]]
}

# the nets that now also reach the register file drivers get a stronger driver, to keep their slew in the aim
foreach {name pin net_name} $::sram_clock_nets {
  set driver [[driver_of [input_net [$block findInst ${name}_clock_buffer]]] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  }
}

estimate_parasitics -placement

# The axi_clk tree holds 72 registers and comes out far shorter than the core tree. Buffers at its root bring its
# mean latency up to the core's, since the domains share timed paths both ways.
proc mean_latency {clock} {
  set values [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set root_net [[$block findBTerm axi_clk] getNet]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found port_x port_y
set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set step 0
while {[mean_latency axi_clk] < [mean_latency clk] - $::env(CLOCK_BALANCE_PS)} {
  set buffer [odb::dbInst_create $block $master axi_clk_delay_$step]
  set net [odb::dbNet_create $block axi_clk_delayed_$step]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $port_x [expr {$port_y + ($step + 1) * $row_height}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr step
  if {$step > 20} {
    error "axi_clk still short of the core latency after 20 delay buffers"
  }
}
puts "axi_clk delay buffers: $step"

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $::env(CLOCK_SLEW_AIM) [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
