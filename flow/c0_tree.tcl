# After the tree: the chains in tree order while the spare flops may still be rewired, the spare flops kept from
# repair, the register-file gates fed and driven, then A0's finish with no register file left for it to hang.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_order.tcl]

set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops kept from repair: $spare_flops"

source [file join $flow_dir register_file_clocks.tcl]
set ::sram_clock_nets {}
source [file join $flow_dir cts_finish.tcl]
source [file join $flow_dir register_file_report.tcl]
