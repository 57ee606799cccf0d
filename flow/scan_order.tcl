# Chains ordered again along the tree. Each chain keeps its flops, and with them its clock domain, and both its ends:
# the first flop on the scan_in net, and the last flop on the port buffer of scan_out, which may not be touched.
# Between them the flops go leaf net by leaf net, because a link between two leaves with a few picoseconds of skew
# falls under the 10 ps hold uncertainty and takes a hold buffer. Gated flops hang on the nets of their own gates.
set block [ord::get_db_block]

# flops and scan_out ports that a net reaches on their scan path, through buffers and inverters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend ::path_buffers $inst
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc walk_chain {chain} {
  set block [ord::get_db_block]
  set found [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {1} {
    if {[llength $found] != 1} {
      error "chain $chain forks or stops after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $item"
      }
      return $flops
    }
    lappend flops $item
    set found [scan_successors [[$item findITerm QN] getNet]]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# nearest neighbour from a flop through a list of flops
proc nearest_path {from flops} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set d [distance $from [lindex $flops $index]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set from [lindex $flops $best]
    lappend path $from
    set flops [lreplace $flops $best $best]
  }
  return $path
}

proc clock_net {flop} {
  [$flop findITerm CLK] getNet
}

proc same_leaf_links {flops} {
  set count 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[clock_net $a] eq [clock_net $b]} {
      incr count
    }
  }
  return $count
}

set ::path_buffers {}
set links 0
set same_before 0
set same_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set old [walk_chain $chain]
  set first [lindex $old 0]
  set last [lindex $old end]
  incr links [expr {[llength $old] - 1}]
  incr same_before [same_leaf_links $old]

  # flops by clock net, the two ends aside
  set groups [dict create]
  foreach flop [lrange $old 1 end-1] {
    dict lappend groups [clock_net $flop] $flop
  }
  set last_group [clock_net $last]

  # group by group from the first flop, nearest group next, the last flop's group at the end
  set order [list $first]
  set current $first
  while {[dict size $groups]} {
    set next ""
    set next_distance 1e30
    dict for {net members} $groups {
      if {$net eq $last_group && [dict size $groups] > 1} continue
      foreach flop $members {
        set d [distance $current $flop]
        if {$d < $next_distance} {
          set next $net
          set next_distance $d
        }
      }
    }
    set path [nearest_path $current [dict get $groups $next]]
    dict unset groups $next
    lappend order {*}$path
    set current [lindex $path end]
  }
  lappend order $last

  # relink where the predecessor changes
  set predecessor [dict create]
  foreach a [lrange $old 0 end-1] b [lrange $old 1 end] {
    dict set predecessor $b $a
  }
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[dict get $predecessor $b] eq $a} continue
    set input [$b findITerm SI]
    $input disconnect
    $input connect [[$a findITerm QN] getNet]
  }
  incr same_after [same_leaf_links $order]

  set now [walk_chain $chain]
  if {[llength $now] != [llength $old] || [lindex $now end] ne $last || [lsort $now] ne [lsort $old]} {
    error "chain $chain lost or gained flops in its new order"
  }
}

# buffers of the old scan paths that now drive nothing
set removed 0
foreach inst [lsort -unique $::path_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
}
puts "scan links on one clock net: $same_before of $links before, $same_after after; $removed scan buffers removed"
