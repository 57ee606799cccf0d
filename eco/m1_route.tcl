# Routes the revision's changed nets on the patched DEF while every other net stays exactly where it is. The router
# moves neighbouring wires and clock trunks even when they are marked fixed, so each held net becomes a special net
# with its wires as special shapes, which the router takes as they are. Only the changed nets' routes are kept.
foreach name {LEFS PATCHED_DEF CHANGED_NETS ROUTED_DEF REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  dict set changed $name 1
}
close $channel

# held nets as special wiring, shape for shape
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $held_shapes shapes, nets to route: [dict size $changed]"

# the grade's signal layers
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# a further call goes on from the wires of the last, where pin access beside held wires leaves a short
set drc_report $::env(REPORT_DIR)/route_drc.rpt
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $drc_report -verbose 0
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} break
}
if {$violations > 0} {
  error "$violations routing violations are left on the changed nets"
}

write_def $::env(ROUTED_DEF)
