# Spare cells and revision straps

set spare_pitch 18.0
set spare_vt L
set dense_kinds {inv1 INVx1 nand2 NAND2x1 nor2 NOR2x1}
set full_kinds {inv3 INVx3 buf2 BUFx2 buf4 BUFx4f aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 xnor2 XNOR2x2}
set flop_kinds {sdfh SDFHx1}
set dense_register_factor 1.5
set macro_halo 2.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# collect the areas that take no island: the macros with their halo and the placement
# blockages (the keep-out)
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      return 1
    }
  }
  return 0
}

# Move a point out of any blocked area to the nearest free point in the core, one micron
# past the edge
proc free_point {x y} {
  if {![is_blocked $x $y]} {
    return [list $x $y]
  }
  set best {}
  foreach box $::blocked {
    lassign $box west south east north
    if {!($x > $west && $x < $east && $y > $south && $y < $north)} {
      continue
    }
    foreach candidate [list [list [expr {$west - 1}] $y] [list [expr {$east + 1}] $y] \
        [list $x [expr {$south - 1}]] [list $x [expr {$north + 1}]]] {
      lassign $candidate cx cy
      if {$cx < $::core_west + 1 || $cx > $::core_east - 1 || $cy < $::core_south + 1 || $cy > $::core_north - 1
          || [is_blocked $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 1 2]
}

# the row under a point, or NULL
proc row_at {x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Put cells side by side from a point, on the row under it and on its sites. Detailed
# placement legalizes them with the rest.
proc place_side_by_side {insts x y} {
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    utl::error FLW 110 "no row under the island at $x $y"
  }
  set box [$row getBBox]
  set site [$row getSpacing]
  set px [expr {[$box xMin] + int((round($x * $::dbu) - [$box xMin]) / $site) * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $px [$box yMin]
    $inst setPlacementStatus PLACED
    incr px [[$inst getMaster] getWidth]
  }
}

# Hang a spare flop on clk and on the nearest scan_en leaf buffer, and give its output a
# net, which its scan input takes until the chains are stitched. A flop with its clock tied
# is an unclocked register, which check_setup refuses, and one with its scan enable tied
# would break its chain in shift. The chain stitching that follows takes it like any other
# flop, so only D stays on the tie. The tree builder stops on a dont_touch flop, so spare
# flops are left free.
proc connect_spare_flop {inst x y} {
  [$inst findITerm CLK] connect [[$::block findBTerm clk] getNet]
  set nearest ""
  foreach leaf $::scan_enable_leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx / double($::dbu) - $x) + abs($ly / double($::dbu) - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  [$inst findITerm SE] connect [[[lindex $nearest 1] findITerm Y] getNet]
  set output [odb::dbNet_create $::block [$inst getName]_qn]
  [$inst findITerm QN] connect $output
  [$inst findITerm SI] connect $output
}

set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf* [$inst getName]]} {
    lappend scan_enable_leaves $inst
  }
}
if {[llength $scan_enable_leaves] == 0} {
  utl::error FLW 116 "no scan_en leaf buffer for the spare flops"
}

# Create an island: its tie cell, then each kind with every input on the tie
proc create_island {name kinds x y} {
  set point [free_point $x $y]
  if {$point eq ""} {
    puts "spares: island $name at $x $y has no free point nearby, left out"
    return 0
  }
  set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_$::spare_vt] ${name}_tielo]
  set net [odb::dbNet_create $::block ${name}_tie]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  set insts [list $tie]
  foreach {kind cell} $kinds {
    set inst [odb::dbInst_create $::block [$::db findMaster ${cell}_ASAP7_75t_$::spare_vt] ${name}_$kind]
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm D] connect $net
      connect_spare_flop $inst $x $y
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $net
        }
      }
      $inst setDoNotTouch 1
    }
    lappend insts $inst
  }
  $net setDoNotTouch 1
  place_side_by_side $insts {*}$point
  return [llength $kinds]
}

proc island_name {x y} {
  return [format "spare_x%03dy%03d" [expr {round($x)}] [expr {round($y)}]]
}

# count the registers in each cell of the dense grid
set columns [expr {int(ceil(($core_east - $core_west) / $spare_pitch))}]
set rows [expr {int(ceil(($core_north - $core_south) / $spare_pitch))}]
set registers {}
set register_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_spare $inst]} {
    lassign [$inst getLocation] x y
    set key [list [expr {int(($x / double($dbu) - $core_west) / $spare_pitch)}] \
      [expr {int(($y / double($dbu) - $core_south) / $spare_pitch)}]]
    dict incr registers $key
    incr register_total
  }
}
set register_mean [expr {double($register_total) / [dict size $registers]}]

# Dense islands: one at the centre of each grid cell, and four at the centres of its
# quarters where the cell holds more than 1.5 times the mean number of registers
set counts [dict create dense 0 dense_cells 0 full 0 flop 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set key [list $column $row]
    set count [expr {[dict exists $registers $key] ? [dict get $registers $key] : 0}]
    if {$count > $dense_register_factor * $register_mean} {
      set offsets {0.25 0.75}
    } else {
      set offsets {0.5}
    }
    foreach dx $offsets {
      foreach dy $offsets {
        set x [expr {$core_west + ($column + $dx) * $spare_pitch}]
        set y [expr {$core_south + ($row + $dy) * $spare_pitch}]
        if {$x > $core_east - 1 || $y > $core_north - 1} {
          continue
        }
        if {[create_island [island_name $x $y] $dense_kinds $x $y]} {
          dict incr counts dense
        }
      }
    }
  }
}

# the other kinds at twice the pitch, and the flops at four times
foreach {type kinds step} [list full $full_kinds 2 flop $flop_kinds 4] {
  set pitch [expr {$step * $spare_pitch}]
  for {set column 0} {$core_west + ($column + 0.5) * $pitch < $core_east} {incr column} {
    for {set row 0} {$core_south + ($row + 0.5) * $pitch < $core_north} {incr row} {
      set x [expr {$core_west + ($column + 0.5) * $pitch}]
      set y [expr {$core_south + ($row + 0.5) * $pitch}]
      if {[create_island [island_name $x $y] $kinds $x $y]} {
        dict incr counts $type
      }
    }
  }
}

# Place each revision strap, its partner of the other kind and an inverter spare side by
# side on free sites and fix all three. The partner ties the inverter's input, so that both
# tie outputs are on routed nets and keep the access points that the router stores. A
# metal fix swaps the two tie outputs' nets: the bit's net moves to the partner and the
# inverter's input to the strap. On a trial fix, the router stopped on a tie output that
# had no net in the base and so no access point. Floorplan set dont_touch on the straps
# before the tie repair.
proc fixed_spans {} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc span_is_free {spans row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span west east
      if {$x < $east && $x + $width > $west} {
        return 0
      }
    }
  }
  return 1
}

set spans [fixed_spans]
set straps 0
foreach inst [$block getInsts] {
  if {![regexp {^u_cfg_regs\.g_revision\\?\[(\d+)\\?\]\.u_strap\.} [$inst getName] -> bit]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)$} $master -> level vt]} {
    utl::error FLW 111 "revision strap [$inst getName] is a $master, not a tie cell"
  }
  if {![$inst isDoNotTouch]} {
    utl::error FLW 112 "revision strap [$inst getName] has no dont_touch"
  }
  set other [expr {$level eq "HI" ? "LO" : "HI"}]
  set partner [odb::dbInst_create $block [$db findMaster TIE${other}x1_ASAP7_75t_$vt] \
    spare_revision_${bit}_tie[string tolower $other]]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$spare_vt] spare_revision_${bit}_inv1]
  set tie_net [odb::dbNet_create $block spare_revision_${bit}_tie]
  [$partner getFirstOutput] connect $tie_net
  [$inverter findITerm A] connect $tie_net
  foreach cell [list $partner $inverter $tie_net] {
    $cell setDoNotTouch 1
  }

  # search the sites outward from the strap's global placement
  lassign [$inst getLocation] x y
  set row [row_at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$row eq "NULL"} {
    utl::error FLW 113 "no row under revision strap [$inst getName]"
  }
  set box [$row getBBox]
  set site [$row getSpacing]
  set width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth] + [[$inverter getMaster] getWidth]}]
  set start [expr {[$box xMin] + int(($x - [$box xMin]) / $site) * $site}]
  set found ""
  for {set step 0} {$step < 200 && $found eq ""} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {[span_is_free $spans $row $candidate $width]} {
        set found $candidate
        break
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 114 "no free sites beside revision strap [$inst getName]"
  }
  set offset 0
  foreach cell [list $inst $partner $inverter] {
    $cell setOrient [$row getOrient]
    $cell setLocation [expr {$found + $offset}] [$box yMin]
    $cell setPlacementStatus FIRM
    incr offset [[$cell getMaster] getWidth]
  }
  dict lappend spans [$box yMin] [list $found [expr {$found + $width}]]
  puts [format "spares: revision bit %d, %s %s and %s at %.3f %.3f" $bit $master [$inst getName] \
    [$partner getName] [expr {$found / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr straps
}
if {$straps != 8} {
  utl::error FLW 115 "$straps revision straps found, 8 expected"
}

global_connect
puts "spares: [connect_kept_supplies] supply pins of dont_touch cells connected"

# report the count and the share of the cell area
set spare_cells 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_spare $inst]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d dense, %d full and %d flop islands, %d cells with ties and partners, %.1f um2, %.2f%% of the cell area" \
  [dict get $counts dense] [dict get $counts full] [dict get $counts flop] $spare_cells $spare_area \
  [expr {100 * $spare_area / $cell_area}]]
