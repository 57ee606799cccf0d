# Environment: DEF, LEFS (technology first), PICTURE. The revision's new nets over the spare clusters, the register
# files and the keep-out.
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clusters 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr clusters
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match m1_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
    incr nets
  }
}
puts "highlighted $clusters spare cells and $nets new nets"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 640 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $env(PICTURE)
