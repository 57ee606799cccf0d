# Spare cells for metal-only fixes, created once global placement has spread the logic. Clusters of one mix stand on
# a grid of SPARE_COLUMNS by SPARE_ROWS points over the core. A point with no room for a cluster moves to the nearest
# place that has it, beside the keep-out or a register-file row. Each cluster has a tie cell of its own for its gate
# inputs and the flop's D, and its gate outputs are left open.
global row_pieces row_heights row_height taken site_width cluster_width origin_x dbu free_pairs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(SPARE_VT)

# ASAP7 has no 2:1 mux cell, so an AO22 stands in for one; with one of the inverters it makes the mux
set lower_row {TIELOx1 tie INVx2 inv_0 INVx2 inv_1 NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1
  AOI22x1 aoi22 OAI22x1 oai22 AO21x1 ao21}
set upper_row {SDFHx1 flop BUFx4 buf_0 BUFx4 buf_1 XOR2x1 xor2 AO22x1 mux2}

proc row_width {cells} {
  set width 0
  foreach {cell kind} $cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(SPARE_VT)] getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $lower_row], [row_width $upper_row])}]

# rows by height, as pieces between the register-file channels
set site_width 0
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_heights [lsort -integer [dict keys $row_pieces]]

# fixed cells and placement blockages, by row
set taken [dict create]
proc take {x1 y1 x2 y2} {
  foreach y $::row_heights {
    if {$y + $::row_height <= $y1 || $y >= $y2} continue
    dict lappend ::taken $y [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# spans of a row height free for a cluster, one site clear of anything fixed
proc free_spans {y} {
  set spans {}
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece x1 x2
    set cuts {}
    if {[dict exists $::taken $y]} {
      set cuts [lsort -integer -index 0 [dict get $::taken $y]]
    }
    set start $x1
    foreach cut $cuts {
      lassign $cut cut_x1 cut_x2
      if {$cut_x2 <= $start || $cut_x1 >= $x2} continue
      if {$cut_x1 - $::site_width - $start >= $::cluster_width} {
        lappend spans [list $start [expr {$cut_x1 - $::site_width}]]
      }
      set start [expr {max($start, $cut_x2 + $::site_width)}]
    }
    if {$x2 - $start >= $::cluster_width} {
      lappend spans [list $start $x2]
    }
  }
  return $spans
}

proc overlap {spans_a spans_b} {
  set common {}
  foreach a $spans_a {
    foreach b $spans_b {
      set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x2 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x2 - $x1 >= $::cluster_width} {
        lappend common [list $x1 $x2]
      }
    }
  }
  return $common
}

# the free place for a cluster nearest to a point, by Manhattan distance between the point and the cluster's centre
set free_pairs {}
for {set index 0} {$index + 1 < [llength $row_heights]} {incr index} {
  set lower [lindex $row_heights $index]
  set upper [lindex $row_heights [expr {$index + 1}]]
  if {$upper != $lower + $row_height} continue
  set spans [overlap [free_spans $lower] [free_spans $upper]]
  if {[llength $spans] > 0} {
    lappend free_pairs [list $lower $spans]
  }
}

set core [$block getCoreArea]
set origin_x [$core xMin]
proc nearest_place {x y} {
  set best ""
  set best_cost 1e30
  foreach pair $::free_pairs {
    lassign $pair lower spans
    set dy [expr {abs($lower + $::row_height - $y)}]
    if {$dy >= $best_cost} continue
    foreach span $spans {
      lassign $span x1 x2
      set left [expr {min(max($x - $::cluster_width / 2, $x1), $x2 - $::cluster_width)}]
      set left [expr {$::origin_x + int(ceil(double($left - $::origin_x) / $::site_width)) * $::site_width}]
      if {$left + $::cluster_width > $x2} continue
      set cost [expr {$dy + abs($left + $::cluster_width / 2 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $left $lower]
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare cluster near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return [list {*}$best $best_cost]
}

# clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
  }
}

proc by_distance {x y flops} {
  lsort -integer -index 0 [lmap flop $flops {
    list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] {*}$flop
  }]
}

# A spare flop joins the chain of its domain right after the nearest register of that domain whose output feeds the
# next SI directly. The last register of a chain is passed over, since a port buffer stands before scan_out.
proc next_in_chain {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc join_chain {spare flop next} {
  set net [[$flop findITerm QN] getNet]
  set spare_net [odb::dbNet_create [ord::get_db_block] [$spare getName]_scan]
  [$spare findITerm QN] connect $spare_net
  $next disconnect
  $next connect $spare_net
  [$spare findITerm SI] connect $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set pitch_x [expr {double([$core dx]) / $::env(SPARE_COLUMNS)}]
set pitch_y [expr {double([$core dy]) / $::env(SPARE_ROWS)}]
set cluster 0
set moved 0
set cells 0
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y1 + ($row + 0.5) * $pitch_y}]
    lassign [nearest_place $x $y] left lower distance
    if {$distance > $dbu} {
      incr moved
      puts [format "spare cluster %d moved %.1f um from %.1f %.1f" $cluster [expr {$distance / $dbu}] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set prefix [format "spare_%02d" $cluster]

    # cells in two rows, the gates below and the flop, buffers, xor and mux above
    set placed {}
    set row_y $lower
    foreach cells_of_row [list $lower_row $upper_row] {
      set orient [lindex [lindex [dict get $row_pieces $row_y] 0] 2]
      set cell_x $left
      foreach {cell kind} $cells_of_row {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        dict set placed $kind $inst
        incr cell_x [[$inst getMaster] getWidth]
        incr cells
      }
      set row_y [expr {$row_y + $row_height}]
    }

    # inputs low through the cluster's tie cell
    set low [odb::dbNet_create $block ${prefix}_low]
    [[dict get $placed tie] findITerm L] connect $low
    dict for {kind inst} $placed {
      if {$kind in {tie flop}} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }

    # the flop takes the clock of the registers around it, and sits in their chain
    set flop [dict get $placed flop]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    set centre_x [expr {$left + $cluster_width / 2}]
    set centre_y [expr {$lower + $row_height}]
    set nearest [lrange [by_distance $centre_x $centre_y $scan_flops] 0 15]
    set votes [dict create clk 0 axi_clk 0]
    foreach flop_entry $nearest {
      dict incr votes [lindex $flop_entry 4]
    }
    set domain [expr {[dict get $votes axi_clk] > [dict get $votes clk] ? "axi_clk" : "clk"}]
    [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
    set joined 0
    foreach flop_entry [by_distance $centre_x $centre_y $scan_flops] {
      if {[lindex $flop_entry 4] ne $domain} continue
      set next [next_in_chain [lindex $flop_entry 1]]
      if {$next ne ""} {
        join_chain $flop [lindex $flop_entry 1] $next
        set joined 1
        break
      }
    }
    if {!$joined} {
      error "no $domain chain to take ${prefix}_flop"
    }

    # gates and ties stay as they are through every repair; the flop stays free until the clock tree is built
    dict for {kind inst} $placed {
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    incr cluster
  }
}
puts "spare cells: $cluster clusters, $cells cells, $moved clusters moved off the grid"

# the new cells' supply pins, by the grid's connection rules
global_connect
