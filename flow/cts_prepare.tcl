# Each register file clock pin is 25 fF, and the tree builder would give the twelve of them a macro tree of their own,
# clocked well before the registers. They are taken off the clock here and given drivers on the register tree after it.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_nets [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# tree slew aim at the slow corner, below the 90 ps that the tree must keep once routed
set_max_transition -clock_path $::env(CLOCK_SLEW_AIM) [all_clocks]

# The repair can fold a port buffer into the gate behind it, and a port then meets logic directly. Each data port gets
# its buffer back here, and every port buffer is kept from the repairs that follow. The port keeps the net of its own
# name, since a netlist would merge an inner net of that name with the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cell [lindex [lmap iterm $iterms {expr {$input || [$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$cell eq "" || [string match TIE* [[$cell getMaster] getName]]} continue
  if {[llength $iterms] == 1 && [string match BUF* [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
    continue
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$added]
  set inside [odb::dbNet_create $block port_net_$added]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect [expr {$input ? $net : $inside}]
  [$buffer findITerm Y] connect [expr {$input ? $inside : $net}]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
puts "port buffers added: $added"
