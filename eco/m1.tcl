foreach name {BASE_ODB LIBS SDC SETRC_TCL RCX_RULES CORE_RESET_SLEW_PS OUT_DEF CHANGED_NETS REPORT REPEATER_SPACING_UM REPEATER_COST_UM INVERTER_SPACING_UM GATE_REACH_UM} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {$::env(REPEATER_SPACING_UM) * $dbu}]
set repeater_cost [expr {$::env(REPEATER_COST_UM) * $dbu}]
set inverter_spacing [expr {$::env(INVERTER_SPACING_UM) * $dbu}]
set report [open $::env(REPORT) w]

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spare clusters: their cells by kind, their centres, and what is still free; registers by their RTL name
set clusters [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster cells $kind $inst
  } elseif {[regexp {^(.*)\$_\w+_$} [$inst getName] -> name] && [[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}
dict for {cluster entry} $clusters {
  set xs {}
  set ys {}
  dict for {kind inst} [dict get $entry cells] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set clusters $cluster centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
puts "spare clusters: [dict size $clusters]"

proc free_cell {cluster kind} {
  dict for {name inst} [dict get $::clusters $cluster cells] {
    if {[regexp "^${kind}(_\\d+)?$" $name] && ![info exists ::used([$inst getName])]} {
      return $inst
    }
  }
  return ""
}

# A repeater is a free buffer or the cluster's second inverter. The first inverter abuts the tie cell, whose net is
# rerouted as well, and with both inverters in use their four pins left the router no access between the held wires.
proc repeater_free {cluster kind} {
  if {$kind eq "inv"} {
    set inst [dict get $::clusters $cluster cells inv_1]
    return [expr {[info exists ::used([$inst getName])] ? "" : $inst}]
  }
  return [free_cell $cluster $kind]
}

proc nearest_cluster {point kinds} {
  set best ""
  set best_distance 1e30
  dict for {cluster entry} $::clusters {
    set complete 1
    foreach kind $kinds {
      if {[free_cell $cluster $kind] eq ""} {
        set complete 0
      }
    }
    set d [distance $point [dict get $entry centre]]
    if {$complete && $d < $best_distance} {
      set best $cluster
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare cluster with free $kinds"
  }
  return $best
}

# Each spare input leaves its tie net for the given net, the output drives a new net, and every net whose pins change
# is listed for rerouting.
set changed [dict create]
proc take {cluster kind inputs output {inst ""}} {
  if {$inst eq ""} {
    set inst [free_cell $cluster $kind]
  }
  if {$inst eq ""} {
    error "spare cluster $cluster has no free $kind"
  }
  set ::used([$inst getName]) 1
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    dict set ::changed [$tie getName] 1
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set ::changed [$net getName] 1
  }
  set out [$::block findNet $output]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $::block $output]
  }
  [$inst findITerm Y] connect $out
  dict set ::changed $output 1
  puts $::report [format "%-22s %-22s %6s %6s  %s" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [centre $inst] {um $value}] $output]
  return $out
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is missing"
  }
  dict get $::registers $name
}

# the registers around the change
set slots {}
set rdata {}
for {set slot 0} {$slot < 8} {incr slot} {
  lappend slots [register "u_marker.outstanding_q\[$slot\]"]
  lappend rdata [register "u_axi.s_axi_rdata\[[expr {16 + $slot}]\]"]
}
set xs [lmap inst $rdata {lindex [centre $inst] 0}]
set ys [lmap inst $rdata {lindex [centre $inst] 1}]
set read_point [list [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]]

# The three clusters nearest the read data register take the gates, three slots in each of the first two and two in
# the third. A cluster farther than GATE_REACH_UM from the register drives each new data pin through one of its
# buffers.
set plan {ao21 xor2 nand2 ao21 xor2 nand2 ao21 xor2}
set cluster_of_slot {0 0 0 1 1 1 2 2}
set reach [expr {$::env(GATE_REACH_UM) * $dbu}]
set gate_clusters [dict create]
set by_distance [lsort -real -index 1 [lmap {cluster entry} $clusters {
  list $cluster [distance $read_point [dict get $entry centre]]
}]]
foreach entry [lrange $by_distance 0 2] {
  dict set gate_clusters [lindex $entry 0] [dict size $gate_clusters]
}
set first [lindex [dict keys $gate_clusters] 0]
set first_centre [dict get $clusters $first centre]

proc nearest_pin {net point} {
  tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance [centre [$iterm getInst]] $point}]
}

# a net followed back through buffers and inverters, and whether it was inverted on the way
proc source_of {net} {
  set inverted 0
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set net [[$inst findITerm A] getNet]
  }
  list $net $inverted
}

# read data bits whose D a net reaches through at most four levels of logic
proc read_bits {net} {
  set bits {}
  set seen [dict create]
  set nets [list $net]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {![[$inst getMaster] isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "D"
                  && [regexp {^u_axi\.s_axi_rdata\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
          lappend bits $bit
        }
      }
    }
    set nets $next
  }
  lsort -integer -unique $bits
}

# The STATUS select is the synthesized decode of a STATUS read outside an AXI reset, the net that gates the free-row
# bits. It is the net among the inputs of bit 8's gate that a two-input gate drives from the AXI reset and the address
# decode, and that reaches no read data bit outside 15:8. Its polarity follows from that gate.
set axi_reset [[[register "u_axi_reset.stages\[1\]"] findITerm QN] getNet]
lassign [source_of [[[register "u_axi.s_axi_rdata\[8\]"] findITerm D] getNet]] free_row_data
set select ""
foreach input [[[driver_of $free_row_data] getInst] getITerms] {
  if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
  set candidate [lindex [source_of [$input getNet]] 0]
  set driver [driver_of $candidate]
  if {$driver eq "" || ($select ne "" && [$candidate getName] eq [$select getName])} continue
  set gate [[[$driver getInst] getMaster] getName]
  if {![regexp {^N?(AND|OR)2x} $gate]} continue
  set reset_input ""
  foreach pin {A B} {
    lassign [source_of [[[$driver getInst] findITerm $pin] getNet]] source inverted
    if {[$source getName] eq [$axi_reset getName]} {
      set reset_input $inverted
    }
  }
  set bits [read_bits $candidate]
  if {$reset_input eq "" || [llength $bits] < 2 || [lindex $bits 0] < 8 || [lindex $bits end] > 15} continue
  if {$reset_input != [regexp {^N?AND} $gate]} {
    error "the STATUS select [$candidate getName] does not hold off in an AXI reset"
  }
  if {$select ne ""} {
    error "two nets qualify as the STATUS select: [$select getName] and [$candidate getName]"
  }
  set select $candidate
  set select_gate $gate
  set select_bits $bits
}
if {$select eq ""} {
  error "no STATUS select among the inputs of the free-row bits' gate"
}
set select_active_low [regexp {^(OR|NAND)} $select_gate]
puts $report [format "STATUS select taken from %s (%s, active %s), gating read data bits %s, %s um from spare cluster %s" \
  [$select getName] $select_gate [expr {$select_active_low ? "low" : "high"}] [join $select_bits ,] \
  [um [nearest_pin $select $first_centre]] $first]

read_sdc $::env(SDC)
source $::env(SETRC_TCL)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The timer takes the extracted wires only from a SPEF, so the extraction is written and read back before any slew is
# read.
set spef [file join [file dirname $::env(OUT_DEF)] base.spef]
write_spef $spef
read_spef $spef

proc net_slew {net} {
  set slews [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    get_property $pin slew_max
  }]
  tcl::mathfunc::max {*}$slews
}

# The enable masks the slots with u_arbiter.reset_held, the core reset that the AXI read path sees. It is taken on
# the flop's own net, or where that net's slew leaves no room for one more branch (at most CORE_RESET_SLEW_PS with
# the router's extraction of the routed wires) on the nearest net of its buffer tree that has room, in the polarity
# that the enable's gate wants.
set held [register u_arbiter.reset_held]
lassign [source_of [[$held findITerm D] getNet]] source held_inverted
if {[$source getName] ne [[[[register "u_core_reset.stages\[1\]"] findITerm QN] getNet] getName]} {
  error "u_arbiter.reset_held does not load the core reset"
}
set wanted_inverted [expr {!$select_active_low}]
set level [list [list [[$held findITerm QN] getNet] [expr {!$held_inverted}]]]
set core_reset ""
while {$core_reset eq "" && [llength $level] > 0} {
  set best 1e30
  set next {}
  foreach entry $level {
    lassign $entry net inverted
    set branch [nearest_pin $net $first_centre]
    if {$inverted == $wanted_inverted && $branch < $best && [net_slew $net] <= $::env(CORE_RESET_SLEW_PS)} {
      set best $branch
      set core_reset $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  set level $next
}
if {$core_reset eq ""} {
  error "no net of u_arbiter.reset_held's tree has room for a branch"
}
puts $report [format "core reset taken from %s of u_arbiter.reset_held%s, %.1f ps, %s um from spare cluster %s" \
  [$core_reset getName] [expr {$wanted_inverted ? " (inverted)" : ""}] [net_slew $core_reset] [um $best] $first]

# The nearest cluster makes the status read enable and its complement and drives both to the three through its two
# buffers, so that the select's and the held reset's own nets gain one short branch each. An active-high select
# needs a NAND for the complement, and the cluster's nand2 set takes both its NAND2s, so the AOI22 stands in with
# its B pair left low on the tie cell.
if {$select_active_low} {
  set local_enable [take $first nor2 [list A $select B $core_reset] m1_status_read_local]
  set local_enable_n [take $first inv [list A $local_enable] m1_status_read_n_local]
} else {
  set local_enable_n [take $first aoi22 [list A1 $select A2 $core_reset] m1_status_read_n_local]
  set local_enable [take $first inv [list A $local_enable_n] m1_status_read_local]
}
set status_read [take $first buf [list A $local_enable] m1_status_read]
set status_read_n [take $first buf [list A $local_enable_n] m1_status_read_n]
foreach cluster [dict keys $gate_clusters] {
  set enable($cluster) $status_read
  set enable_n($cluster) $status_read_n
}

# Per slot, one of three gate sets ORs the slot into the old read data. The old read data is 0 whenever the enable
# is high, since it decodes another word, so the xor2 set is an OR as well.
#   ao21   (enable & slot) | old
#   xor2   old ^ nor(enable_n, ~slot)
#   nand2  nand(nand(enable, slot), ~old)
# The four-pin AO22 is left out: beside a used XOR2, its pins gave the router no access between the held wires.
set gate_cluster_of [dict create]
for {set slot 0} {$slot < 8} {incr slot} {
  set recipe [lindex $plan $slot]
  set cluster [lindex [dict keys $gate_clusters] [lindex $cluster_of_slot $slot]]
  dict set gate_cluster_of $slot $cluster
  set data_pin [[lindex $rdata $slot] findITerm D]
  set old [$data_pin getNet]
  puts $report "slot $slot: $recipe in spare cluster $cluster"
  set slot_net [odb::dbNet_create $block m1_slot$slot]
  set data_name m1_rdata[expr {16 + $slot}]
  switch $recipe {
    ao21 {
      set new [take $cluster ao21 [list A1 $enable($cluster) A2 $slot_net B $old] $data_name]
    }
    xor2 {
      set term [take $cluster nor2 [list A $enable_n($cluster) B $slot_net] m1_slot${slot}_read]
      set new [take $cluster xor2 [list A $old B $term] $data_name]
    }
    nand2 {
      set term [take $cluster nand2 [list A $enable($cluster) B $slot_net] m1_slot${slot}_read_n]
      set old_n [take $cluster inv [list A $old] m1_rdata[expr {16 + $slot}]_old_n]
      set new [take $cluster nand2 [list A $term B $old_n] $data_name]
    }
  }
  if {[distance [dict get $clusters $cluster centre] $read_point] > $reach} {
    $new rename ${data_name}_near
    set new [take $cluster buf [list A $new] $data_name]
  }
  $data_pin disconnect
  $data_pin connect $new
  dict set changed [$old getName] 1
}

# Shortest chain of repeaters from a tap to a target cluster, as a list of stops {cluster kind}. A state is a cluster,
# the kind of cell that drives from it and whether the signal is inverted there, since a buffer drives up to the
# spacing, an inverter up to INVERTER_SPACING_UM, and the chain must reach the target with the polarity it wants.
proc shortest_chain {from from_kind from_inverted to want_inverted} {
  set start [list $from $from_kind $from_inverted]
  set cost [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  set goal ""
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{cost a b} {expr {[dict get $cost $a] < [dict get $cost $b] ? -1 : 1}}} $cost] $open]
    set open [lassign $open state]
    lassign $state here kind inverted
    if {$here eq $to} {
      set goal $state
      break
    }
    dict set done $state 1
    set reach [expr {$kind eq "inv" ? $::inverter_spacing : $::spacing}]
    set here_centre [dict get $::clusters $here centre]
    dict for {cluster entry} $::clusters {
      set step [distance $here_centre [dict get $entry centre]]
      if {$step > $reach || $cluster eq $here} continue
      if {$cluster eq $to} {
        set options [expr {$inverted == $want_inverted ? [list [list $to none $inverted]] : {}}]
      } elseif {[dict exists $::gate_clusters $cluster]} {
        continue
      } else {
        set options {}
        if {[repeater_free $cluster buf] ne ""} {
          lappend options [list $cluster buf $inverted]
        }
        if {[repeater_free $cluster inv] ne ""} {
          lappend options [list $cluster inv [expr {!$inverted}]]
        }
      }
      foreach next $options {
        if {[dict exists $done $next]} continue
        set total [expr {[dict get $cost $state] + $step + $::repeater_cost}]
        if {![dict exists $cost $next] || $total < [dict get $cost $next]} {
          dict set cost $next $total
          dict set previous $next $state
          if {$next ni $open} {
            lappend open $next
          }
        }
      }
    }
  }
  if {$goal eq ""} {
    error "no chain of spare clusters from $from to $to"
  }
  set stops {}
  set state [dict get $previous $goal]
  while {$state ne $start} {
    set stops [linsert $stops 0 [lrange $state 0 1]]
    set state [dict get $previous $state]
  }
  return $stops
}

# Taps. Each slot register's QN drives the marker through repair buffers, which carry the same value with far more
# drive than the register, so a slot is tapped on the output of the strongest buffer or inverter that its QN drives,
# and on QN itself only where there is none. The QN nets are then not touched, and the tapped copy gains one short
# branch. The tap is the free buffer, or else the second inverter, of the cluster nearest to the copy's driver,
# nearest pairs first.
proc drive {master} {
  expr {[regexp {x(\d+)} $master -> strength] ? $strength : 0}
}
set sources [dict create]
for {set slot 0} {$slot < 8} {incr slot} {
  set qn [[[lindex $slots $slot] findITerm QN] getNet]
  set source [list $qn 0 [lindex $slots $slot]]
  set strongest 0
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [drive $master] <= $strongest} continue
    set strongest [drive $master]
    set source [list [[$inst findITerm Y] getNet] [string match INV* $master] $inst]
  }
  dict set sources $slot $source
}

set tapped [dict create]
while {[dict size $tapped] < 8} {
  set best ""
  set best_distance 1e30
  for {set slot 0} {$slot < 8} {incr slot} {
    if {[dict exists $tapped $slot]} continue
    set driver_centre [centre [lindex [dict get $sources $slot] 2]]
    dict for {cluster entry} $clusters {
      if {[dict exists $gate_clusters $cluster]} continue
      if {[repeater_free $cluster buf] eq "" && [repeater_free $cluster inv] eq ""} continue
      set d [distance $driver_centre [dict get $entry centre]]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $slot $cluster]
      }
    }
  }
  lassign $best slot cluster
  lassign [dict get $sources $slot] source source_inverted driver
  set kind [expr {[repeater_free $cluster buf] ne "" ? "buf" : "inv"}]
  take $cluster $kind [list A $source] m1_slot${slot}_tap [repeater_free $cluster $kind]
  dict set tapped $slot [list $cluster [expr {$source_inverted ^ ($kind eq "inv")}] $kind]
  puts $report [format "slot %d tapped on %s from %s, %.1f um away" $slot [$source getName] [$driver getName] \
    [expr {double($best_distance) / $dbu}]]
}

# A path from a tap to a target cluster follows the shortest chain of clusters with a free buffer or inverter, each
# repeater counting as REPEATER_COST_UM of wire, and ends on the named net with the polarity that the target wants.
proc repeat {name tap_cluster tap_kind tap_inverted target want_inverted output} {
  set stops [shortest_chain $tap_cluster $tap_kind $tap_inverted $target $want_inverted]
  if {[llength $stops] == 0} {
    error "$name: the target lies within reach of the tap"
  }
  set signal [$::block findNet ${name}_tap]
  for {set index 0} {$index < [llength $stops]} {incr index} {
    set last [expr {$index == [llength $stops] - 1}]
    lassign [lindex $stops $index] cluster kind
    set signal [take $cluster $kind [list A $signal] [expr {$last ? $output : "${name}_repeat$index"}] \
      [repeater_free $cluster $kind]]
  }
}

# each slot's path from its tap to its gates; xor2 wants the register's QN, ao21 and nand2 the slot itself
for {set slot 0} {$slot < 8} {incr slot} {
  lassign [dict get $tapped $slot] tap_cluster tap_gives_slot tap_kind
  set want_slot [expr {[lindex $plan $slot] ne "xor2"}]
  repeat m1_slot$slot $tap_cluster $tap_kind [expr {!$tap_gives_slot}] [dict get $gate_cluster_of $slot] \
    [expr {!$want_slot}] m1_slot$slot
}

# wires off every changed net; the routing session routes them while the rest stay as they are
set channel [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
puts "spare cells used: [array size used], nets to route: [dict size $changed]"
puts $report "spare cells used: [array size used], nets to route: [dict size $changed]"

# placement estimates of the new paths, before routing
estimate_parasitics -placement
foreach name [lsort [dict keys $changed]] {
  if {[string match m1_* $name]} {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    foreach pin $pins {
      puts $report [format "%-28s %-40s slew %6.1f ps" $name [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
report_checks -through [get_nets m1_rdata*] -group_path_count 8 -format end
close $report

write_def $::env(OUT_DEF)
