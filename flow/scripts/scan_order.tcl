# Scan chain order by clock tree

set scan_chain_count 16
set scan_pclk_chain 15
set scan_reach 20.0
set scan_hop_buffer BUFx4f_ASAP7_75t_R

proc scan_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list [scan_microns $x] [scan_microns $y]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc scan_is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|HB)} [$master getName]] && [llength [$master getMTerms]] == 4}]
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Follow a scan net through repeaters to the net that holds the next scan input
proc scan_input_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[scan_is_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[scan_is_repeater $inst]} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net $next
  }
  return NULL
}

# Walk back from a scan_out port through the repeaters that serve it alone, to the pin that
# takes the last flop's output. A repair buffer that also drives functional loads ends the
# walk, because its input must stay on its own flop.
proc scan_output_pin {port} {
  set net [$port getNet]
  set load $port
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[scan_is_flop $inst] || ([scan_is_repeater $inst] && $loads > 1)} {
      return $load
    }
    if {![scan_is_repeater $inst]} {
      return NULL
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return NULL
}

# The clock net above a clock net, through buffers and clock gates
proc scan_parent_net {net} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

# The clock gate that drives a clock net last, or none
proc scan_gate_of {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
    set net [scan_parent_net $net]
  }
  return none
}

# Order flops by the clock tree: depth first from the root, each net's own flops first and
# then its branches, nearest first. Within a leaf net the flops go nearest first, so the
# chain keeps the placement's short hops.
proc scan_tree_order {flops} {
  set ::scan_children {}
  set ::scan_leaf_flops {}
  set ::scan_weight {}
  set roots {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend ::scan_leaf_flops $net $inst
    lassign [scan_location $inst] x y
    for {set child $net} {$child ne "NULL"} {set child $parent} {
      set parent [scan_parent_net $child]
      if {[dict exists $::scan_weight $child]} {
        lassign [dict get $::scan_weight $child] sx sy count
        dict set ::scan_weight $child [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
        continue
      }
      dict set ::scan_weight $child [list $x $y 1]
      if {$parent eq "NULL"} {
        dict set roots $child 1
      } else {
        dict lappend ::scan_children $parent $child
      }
    }
  }
  set ::scan_order {}
  set ::scan_position {0 0}
  foreach root [dict keys $roots] {
    scan_visit $root
  }
  return $::scan_order
}

proc scan_centre {net} {
  lassign [dict get $::scan_weight $net] sx sy count
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# the index of the item whose place lies nearest the chain's last flop
proc scan_nearest {items place_of} {
  set best 0
  set best_distance inf
  set index 0
  foreach item $items {
    set distance [scan_distance [$place_of $item] $::scan_position]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc scan_visit {net} {
  if {[dict exists $::scan_leaf_flops $net]} {
    set left [dict get $::scan_leaf_flops $net]
    while {[llength $left]} {
      set best [scan_nearest $left scan_location]
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ::scan_order $inst
      set ::scan_position [scan_location $inst]
    }
  }
  if {[dict exists $::scan_children $net]} {
    set left [dict get $::scan_children $net]
    while {[llength $left]} {
      set best [scan_nearest $left scan_centre]
      set child [lindex $left $best]
      set left [lreplace $left $best $best]
      scan_visit $child
    }
  }
}

# Keep the chain end off reset-delay flops, since the crossing check reads a chain that
# ends there as a synchronizer's output. The last flop that may end the chain moves to the
# end, from the same leaf net where there is one.
proc scan_fix_end {flops} {
  set pattern {_sync\.|reset_delay|in_reset_p}
  set last [lindex $flops end]
  if {![regexp $pattern [$last getName]]} {
    return $flops
  }
  set leaf [[$last findITerm CLK] getNet]
  set pick -1
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![regexp $pattern [$inst getName]]} {
      if {$pick < 0} {
        set pick $index
      }
      if {[[$inst findITerm CLK] getNet] eq $leaf} {
        set pick $index
        break
      }
    }
  }
  if {$pick < 0} {
    utl::error FLW 70 "scan: every flop of a chain is a reset-delay flop"
  }
  set inst [lindex $flops $pick]
  return [concat [lreplace $flops $pick $pick] [list $inst]]
}

proc scan_crossings {flops} {
  set leaves 0
  set gates 0
  set previous {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {[llength $previous]} {
      lassign $previous previous_net previous_gate
      if {$net ne $previous_net} {
        incr leaves
        if {[scan_gate_of $net] ne $previous_gate} {
          incr gates
        }
      }
    }
    set previous [list $net [scan_gate_of $net]]
  }
  return [list $leaves $gates]
}

# Give a scan link that leaves a flop for a load beyond the reach a buffer beside the flop,
# so that the flop's functional paths do not drive the long wire. At the first reorder of
# m08's tree, the hops to chain ends at the south edge (up to 249 um) took setup at global
# route from -88 to -330 ps.
# A chain's first link, from its scan_in port buffer, gets one too. On m09 the port buffer
# of scan_in[14] drove its first flop over a long wire with no cell between: global route
# estimated that wire at 66.1 ps at SS and extraction at 47.6 ps, so the hold step saw
# +22.1 ps and left it, and sign-off read -0.34 ps. The hop's cell delay does not depend
# on the wire estimate.
proc scan_hop {net place} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"
      || !([scan_is_flop [$driver getInst]] || [scan_is_repeater [$driver getInst]])} {
    return $net
  }
  set from [scan_location [$driver getInst]]
  if {[scan_distance $from $place] <= $::scan_reach} {
    return $net
  }
  set block [ord::get_db_block]
  set index [incr ::scan_hops]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_hop_buffer] scan_hop_buffer_$index]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set hop [odb::dbNet_create $block scan_hop_$index]
  [$buffer findITerm Y] connect $hop
  return $hop
}

proc order_scan_chains {} {
  set ::scan_hops 0
  set block [ord::get_db_block]

  # find each chain's ends
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set net [scan_input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set end [scan_output_pin [$block findBTerm "scan_out\[$chain\]"]]
    if {$net eq "NULL" || $end eq "NULL"} {
      utl::error FLW 71 "scan: chain $chain is not stitched"
    }
    dict set starts $chain $net
    dict set ends $chain $end
  }

  # split the scan flops by clock
  set pclk_flops {}
  foreach cell [all_registers -clock pclk -cells] {
    dict set pclk_flops [sta::sta_to_db_inst $cell] 1
  }
  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend domains [expr {[dict exists $pclk_flops $inst] ? "pclk" : "clk"}] $inst
    }
  }

  # cut the clk flops in tree order into balanced chains
  set clk_chains [expr {$::scan_chain_count - 1}]
  set ordered [scan_tree_order [dict get $domains clk]]
  set total [llength $ordered]
  set segments {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend segments [lrange $ordered $first $last]
  }

  # Give each segment to the chain whose scan pins lie nearest its two ends, either way
  # round, closest pairs first.
  set costs {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set start [scan_location [[[dict get $starts $chain] getFirstOutput] getInst]]
    set end_load [dict get $ends $chain]
    if {[string match *dbBTerm* $end_load]} {
      set box [[lindex [$end_load getBPins] 0] getBBox]
      set end [list [scan_microns [$box xMin]] [scan_microns [$box yMin]]]
    } else {
      set end [scan_location [$end_load getInst]]
    }
    set index 0
    foreach segment $segments {
      set head [scan_location [lindex $segment 0]]
      set tail [scan_location [lindex $segment end]]
      lappend costs [list [expr {[scan_distance $start $head] + [scan_distance $tail $end]}] $chain $index 0]
      lappend costs [list [expr {[scan_distance $start $tail] + [scan_distance $head $end]}] $chain $index 1]
      incr index
    }
  }
  set chains {}
  set used {}
  foreach entry [lsort -real -index 0 $costs] {
    lassign $entry cost chain index reversed
    if {[dict exists $chains $chain] || [dict exists $used $index]} {
      continue
    }
    set segment [lindex $segments $index]
    dict set chains $chain [expr {$reversed ? [lreverse $segment] : $segment}]
    dict set used $index 1
  }
  dict set chains $::scan_pclk_chain [scan_tree_order [dict get $domains pclk]]

  # take the old links apart
  set orphans {}
  foreach inst [concat [dict get $domains clk] [dict get $domains pclk]] {
    set input [$inst findITerm SI]
    set net [$input getNet]
    if {$net ne "NULL"} {
      set driver [scan_driver $net]
      if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
        lappend orphans [$driver getInst]
      }
      $input disconnect
    }
  }
  dict for {chain end} $ends {
    $end disconnect
  }

  # stitch the new order
  set total_leaves 0
  set total_gates 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set flops [scan_fix_end [dict get $chains $chain]]
    set previous [dict get $starts $chain]
    set length 0.0
    set last_place {}
    foreach inst $flops {
      [$inst findITerm SI] connect [scan_hop $previous [scan_location $inst]]
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $output connect $previous
      }
      set place [scan_location $inst]
      if {[llength $last_place]} {
        set length [expr {$length + [scan_distance $place $last_place]}]
      }
      set last_place $place
    }
    set end [dict get $ends $chain]
    if {[string match *dbBTerm* $end]} {
      $end connect $previous
    } else {
      $end connect [scan_hop $previous [scan_location [$end getInst]]]
    }
    lassign [scan_crossings $flops] leaves gates
    incr total_leaves $leaves
    incr total_gates $gates
    puts [format "scan: chain %2d, %5d flops, %4d leaf crossings, %3d gate crossings, %7.0f um between flops" \
      $chain [llength $flops] $leaves $gates $length]
  }

  # remove the scan repeaters that the new order left without loads
  set removed 0
  while {[llength $orphans]} {
    set orphans [lassign $orphans inst]
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    if {$output ne "NULL" && [llength [$output getBTerms]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL"} {
      set driver [scan_driver $input]
      if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
        lappend orphans [$driver getInst]
      }
    }
  }
  puts "scan: chains in tree order, $total_leaves leaf crossings, $total_gates gate crossings,\
    $::scan_hops hop buffers, $removed scan repeaters removed"
}
