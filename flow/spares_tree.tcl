# Spare flops take the tree like any register, and are kept from every repair from here on. They could not be kept
# earlier, because the tree builder stops on a register that it may not touch.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops kept from repair: $spare_flops"

source [file join [file dirname [info script]] cts_finish.tcl]
