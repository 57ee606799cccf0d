# latency of each gate's register-file pins and the slack of its enable
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {u_(even|odd)_(read|write)_gate} [$inst getName]]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set latencies {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend latencies [get_property [get_pins [$load getName]] arrival_max_rise]
      }
    }
  }
  set latencies [lsort -real $latencies]
  set enable [get_pins [$inst getName]/ENA]
  puts [format "register-file gate %s: %d pins at %.1f to %.1f ps, clock pin at %.1f ps, enable setup slack %.1f ps, hold slack %.1f ps" \
    [$inst getName] [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
