# One hand-off view read back on its own: the abstract LEF over the technology LEF, a Liberty view, or an SDC
# over the netlist. Environment: VIEW, LEFS (the technology LEF first), LIBS, NETLIST.
set view $env(VIEW)
set name [file tail $view]

if {[file extension $view] eq ".lef"} {
  read_lef [lindex $env(LEFS) 0]
  read_lef $view
  set master [[ord::get_db] findMaster rpq]
  if {$master eq "NULL"} {
    puts "FAIL: $name holds no macro rpq"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  puts [format "read back %s: macro rpq %.2f x %.2f um, %d ports" $name \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $pins]
  exit 0
}

if {[file extension $view] eq ".sdc"} {
  foreach lef $env(LEFS) {
    read_lef $lef
  }
  foreach lib $env(LIBS) {
    read_liberty $lib
  }
  read_verilog $env(NETLIST)
  link_design rpq
  set ::clock_tree_built 1
  read_sdc $view
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    puts "FAIL: $name creates no clock"
    exit 1
  }
  puts "read back $name: clocks [join $clocks {, }] on [file tail $env(NETLIST)]"
  exit 0
}

read_liberty $view
set cells [get_lib_cells -quiet */rpq]
if {[llength $cells] != 1} {
  puts "FAIL: $name holds no cell rpq"
  exit 1
}
set cell [lindex $cells 0]
set library [[$cell liberty_library] name]
set bits 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr bits
    }
    $members finish
  } else {
    incr bits
  }
}
$ports finish
puts [format "read back %s: library %s, cell rpq, %d ports" $name $library $bits]
