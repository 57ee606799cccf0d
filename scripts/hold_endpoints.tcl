# Hold buffers of a layout by the pin that each chain protects. Environment: ODB.
read_db $env(ODB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[$master isBlock]} {
    return "register file input"
  } elseif {[string match SDFH* $name] && $pin eq "SI"} {
    return "scan input (SI)"
  } elseif {[string match SDFH* $name] && $pin eq "SE"} {
    return "scan enable (SE)"
  } elseif {[string match SDFH* $name]} {
    return "register data (D)"
  } elseif {[string match ICG* $name]} {
    return "clock gate enable"
  } elseif {[string match DFFASR* $name]} {
    return "reset synchronizer"
  } elseif {[regexp {^(output\d+|port_buffer_\d+)$} [[$iterm getInst] getName]]} {
    return "output port buffer"
  }
  return "logic input"
}

# every chain from its first buffer to the first pin that is not a hold buffer
set buffers [dict create]
set endpoints [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr total
  set driver_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  set driven_by_hold 0
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} {
      set driven_by_hold 1
    }
  }
  if {$driven_by_hold} continue

  # walk down the chain, counting its buffers
  set length 0
  set current $inst
  set class ""
  while {$class eq ""} {
    incr length
    set out [[$current findITerm Y] getNet]
    set next ""
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[hold_buffer [$iterm getInst]]} {
        set next [$iterm getInst]
      } elseif {$class eq ""} {
        set class [pin_class $iterm]
      }
    }
    if {$class eq "" && $next eq ""} {
      set class [expr {[llength [$out getBTerms]] > 0 ? "output port" : "unloaded"}]
    }
    if {$class eq ""} {
      set current $next
    }
  }
  dict incr endpoints $class
  dict incr buffers $class $length
}

puts [format "%-24s %8s %8s %8s" class chains buffers "per chain"]
set counted 0
foreach class [lsort [dict keys $buffers]] {
  set count [dict get $buffers $class]
  incr counted $count
  puts [format "%-24s %8d %8d %8.2f" $class [dict get $endpoints $class] $count \
    [expr {double($count) / [dict get $endpoints $class]}]]
}
puts [format "%-24s %8s %8d" "all chains" "" $counted]
puts "hold buffers: $total"
if {$counted > $total} {
  puts "FAIL: chains count $counted buffers of $total"
  exit 1
}
