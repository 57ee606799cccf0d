# Chains are cut from the first global placement: chain 15 holds the axi_clk registers and chains 0 to 14 split the
# clk registers into vertical stripes. Each chain runs up one half of its stripe and down the other, so that both of
# its ends lie near the scan ports on the south edge. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]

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

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# up the west half of a stripe by y, down the east half
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  concat $west $east
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out was tied off in the netlist
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$tied getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
if {[lsort [dict keys $domains]] ne {axi_clk clk}} {
  error "scan flops are clocked from [dict keys $domains], expected clk and axi_clk"
}

stitch 15 [serpentine [dict get $domains axi_clk]]

set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  stitch $chain [serpentine [lrange $core_flops $first $last]]
}
puts "scan chains: [llength [dict get $domains axi_clk]] axi_clk flops in chain 15, $count clk flops in chains 0 to 14"
