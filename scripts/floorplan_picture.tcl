# Environment: DEF (placed), LEFS (technology first), PICTURE.
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc logic {inst} {
  set master [$inst getMaster]
  expr {![sequential $inst] && [$master getType] eq "CORE" && ![string match TIE* [$master getName]]}
}

# neighbours across the signal nets, toward the sinks (forward) or the drivers
proc neighbours {inst forward} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Breadth first from the seeds through logic, so that each logic cell takes the unit of the nearest seed. Seeds of
# the first unit in the order are taken first at every depth and win a tie.
proc spread {seeds forward order} {
  array set label $seeds
  set frontier [dict create]
  foreach {inst unit} $seeds {
    dict lappend frontier $unit $inst
  }
  while {[dict size $frontier] > 0} {
    set next [dict create]
    foreach unit $order {
      if {![dict exists $frontier $unit]} continue
      foreach inst [dict get $frontier $unit] {
        foreach other [neighbours $inst $forward] {
          if {[info exists label($other)] || ![logic $other]} continue
          set label($other) $unit
          dict lappend next $unit $other
        }
      }
    }
    set frontier $next
  }
  return [array get label]
}

# registers and register files by the unit in their names
set units {pickers capture marker queue arbiter axi}
set registers {}
foreach inst [$block getInsts] {
  if {![sequential $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_(capture|marker|queue|arbiter|axi)\.} [$inst getName] -> unit]} {
    lappend registers $inst $unit
  }
}

# The pickers hold no register. Their cells are those nearer to the eligibility flops of the queue than to any other
# register, going forward. Every other cell belongs to the nearest register that it feeds.
set picker_seeds {}
foreach {inst unit} $registers {
  lappend picker_seeds $inst [expr {[string match u_queue.eligible* [$inst getName]] ? "pickers" : $unit}]
}
array set forward [spread $picker_seeds 1 $units]
array set backward [spread $registers 0 $units]

# colour: unit flops by name and synthesized logic by its unit; flow buffers, ties, clock gates and resets stay grey
array set register $registers
array set group {capture 0 marker 1 queue 2 arbiter 3 pickers 4 axi 7}
array set count {}
foreach inst [$block getInsts] {
  set unit ""
  if {[regexp {^_[0-9]+_$} [$inst getName]] && [logic $inst]} {
    if {[info exists forward($inst)] && $forward($inst) eq "pickers"} {
      set unit pickers
    } elseif {[info exists backward($inst)]} {
      set unit $backward($inst)
    } elseif {[info exists forward($inst)]} {
      set unit $forward($inst)
    }
  } elseif {[info exists register($inst)] && ![[$inst getMaster] isBlock]} {
    set unit $register($inst)
  }
  if {$unit eq ""} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count(grey)
    }
    continue
  }
  gui::highlight_inst [$inst getName] $group($unit)
  incr count($unit)
}
foreach unit $units {
  if {![info exists count($unit)]} {
    error "no cells found for the unit $unit"
  }
  puts [format "%-8s %6d cells" $unit $count($unit)]
}
puts [format "%-8s %6d cells" grey $count(grey)]

# register files by bank and slot, and the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_sram_(even|odd)_([0-9]+)} [$inst getName] -> bank slot]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  gui::add_label $x [expr {$y + 2.0}] $bank center black 8
  gui::add_label $x [expr {$y - 2.0}] $slot center black 8
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  gui::add_label [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    keep-out center white 12
}

# legend below the outline, a square of the highlight colour and the name
set x 2.0
foreach {text colour} {capture #00ff00 marker #ffff00 "queue row state" #00ffff pickers #ff0000 arbiter #ff00ff
    "AXI slave" #0000ff "clock, repair, other" #a0a0a0} {
  gui::add_label $x -7.5 "\u25a0" "left center" $colour 12
  gui::add_label [expr {$x + 5.0}] -7.5 $text "left center" white 10
  set x [expr {$x + 8.0 + 1.95 * [string length $text]}]
}

# Only the pin layers are shown, because the pin markers follow their layer. The register files then show their
# M4 obstruction and the keep-out its M4 routing blockage.
set die [$block getDieArea]
save_image -area [list -4 -12 [expr {[um [$die xMax]] + 4}] [expr {[um [$die yMax]] + 4}]] -width 800 \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $env(PICTURE)
