# The register-file gates come off the clock as well, so that the tree builder neither gives them a tree of their own
# nor balances them as registers. Each is fed again after the tree, from the net that lands its pins in A0's range.
set ::register_file_gates {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "[$inst getName] $pin is not driven by a clock gate"
    }
    if {[dict exists $::register_file_gates [$gate getName]]} continue
    set clock [$gate findITerm CLK]
    dict set ::register_file_gates [$gate getName] [[$clock getNet] getName]
    $clock disconnect
  }
}
if {[dict size $::register_file_gates] != 4} {
  error "expected 4 register-file gates, found [dict size $::register_file_gates]"
}
puts "register-file gates off the clock: [dict keys $::register_file_gates]"

source [file join [file dirname [info script]] cts_prepare.tcl]
