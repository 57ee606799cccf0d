# worst slew on the clock nets, mean latency of each clock's registers and the register file clock pins
set worst_slew 0.0
set worst_pin ""
set latencies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$iterm getName]
    }
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set group sram
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      set group [get_name [lindex [get_property $pin clocks] 0]]
    } else {
      continue
    }
    dict lappend latencies $group [get_property $pin arrival_max_rise]
  }
}
puts [format "clock slew worst %.1f ps at %s" $worst_slew $worst_pin]
dict for {group values} $latencies {
  set sorted [lsort -real $values]
  puts [format "clock latency %s: %d pins, mean %.1f ps, %.1f to %.1f ps" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}
