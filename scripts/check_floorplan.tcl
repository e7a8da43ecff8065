# Floorplan and scan check

# ITEMS=placement or ITEMS=chains judges one group alone. The global route stage orders the
# chains anew after the clock tree, so their items are judged on the final database.
set items all
if {[info exists ::env(ITEMS)]} {
  set items $::env(ITEMS)
}
if {$items ni {all placement chains}} {
  puts "check_floorplan: ITEMS is $items, not all, placement or chains"
  puts "FLOORPLAN FAIL"
  exit 1
}
set judge_placement [expr {$items ne "chains"}]
set judge_chains [expr {$items ne "placement"}]

set placed_db [expr {$judge_placement ? "build/flow/4_place.odb" : "build/flow/7_final.odb"}]
if {[info exists ::env(ODB)]} {
  set placed_db $::env(ODB)
}
set floorplan_db build/flow/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_db $::env(FLOORPLAN_ODB)
}

# PLACEMENT=global names a database from global placement, whose scan chains are not
# stitched yet
set placement_name placement
if {[info exists ::env(PLACEMENT)]} {
  if {$::env(PLACEMENT) ni {global detailed}} {
    puts "check_floorplan: PLACEMENT is $::env(PLACEMENT), not global or detailed"
    puts "FLOORPLAN FAIL"
    exit 1
  }
  if {$::env(PLACEMENT) eq "global"} {
    set placement_name "global placement"
  }
}
if {$placement_name eq "global placement" && !$judge_placement} {
  puts "check_floorplan: ITEMS=chains on a database from global placement leaves nothing to judge"
  puts "FLOORPLAN FAIL"
  exit 1
}

set misses 0

proc pass {message} {
  puts "check_floorplan: pass  $message"
}

proc miss {message} {
  puts "check_floorplan: MISS  $message"
  incr ::misses
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a_low a_high b_low b_high} {
  return [expr {min($a_high, $b_high) > max($a_low, $b_low)}]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [llength [$master getMTerms]] == 4}]
}

set inputs [list $placed_db]
if {$judge_placement} {
  lappend inputs $floorplan_db
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "check_floorplan: $file is missing"
    puts "FLOORPLAN FAIL"
    exit 1
  }
}

if {$judge_placement} {
  # utilization of the current netlist at the floorplan, cells and macros over the core
  # without taps
  puts "check_floorplan: reading $floorplan_db"
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set block [[$floorplan getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set floorplan_utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
  odb::dbDatabase_destroy $floorplan
}

puts "check_floorplan: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

if {$judge_placement} {
  # cell and macro area after placement
  set area 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }

  # Report the utilization against the outline, which is fixed at RTL freeze and not
  # recomputed as the netlist moves, and judge the outline's aspect alone
  set die_aspect [expr {[$die dx] / double([$die dy])}]
  puts [format "check_floorplan: die %.2f x %.2f um (%.0f um2), aspect %.3f" [microns [$die dx]] \
    [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}] $die_aspect]
  puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] \
    [expr {[$core dx] / double([$core dy])}]]
  puts [format "check_floorplan: utilization of the current netlist %.1f%% at the floorplan (53%% at the frozen netlist), %.1f%% after %s" \
    $floorplan_utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}] $placement_name]
  if {abs($die_aspect - 1.5) <= 0.01} {
    pass [format "die aspect %.3f (1.5 wanted)" $die_aspect]
  } else {
    miss [format "die aspect %.3f, off 1.5 by more than 0.01" $die_aspect]
  }

  # Keep-out: 15 x 15 um at the south-east corner of the core and a 2 um halo
  set keepout [units 17]
  set keepout_west [expr {[$core xMax] - $keepout}]
  set keepout_north [expr {[$core yMin] + $keepout}]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [$box xMin] [$box xMax] $keepout_west [$core xMax]]
        && [overlap [$box yMin] [$box yMax] [$core yMin] $keepout_north]} {
      if {$inside < 5} {
        puts "check_floorplan: [$inst getName] at [box_text $box] is in the keep-out"
      }
      incr inside
    }
  }
  if {$inside == 0} {
    pass "no instance in the 17 x 17 um keep-out"
  } else {
    miss "$inside instances in the keep-out"
  }
  foreach layer {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $keepout_west && [$box xMax] >= [$core xMax]
          && [$box yMin] <= [$core yMin] && [$box yMax] >= $keepout_north} {
        set covered 1
      }
    }
    if {$covered} {
      pass "routing blockage on $layer covers the keep-out"
    } else {
      miss "no routing blockage on $layer covers the keep-out"
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] <= 5
            && [overlap [$box xMin] [$box xMax] $keepout_west [$core xMax]]
            && [overlap [$box yMin] [$box yMax] [$core yMin] $keepout_north]} {
          incr wires
        }
      }
    }
  }
  if {$wires == 0} {
    pass "no supply wire on M1 to M5 in the keep-out"
  } else {
    miss "$wires supply wires on M1 to M5 in the keep-out"
  }

  # pin sides by prefix
  set sides {
    win_ west src_ west
    seed_ north stall north clk north rst_n north
    res_ east
    apb_ south pclk south presetn south scan_en south test_mode south scan_in south scan_out south
  }
  set wrong 0
  set counted {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted ""
    foreach {prefix side} $sides {
      if {[string match $prefix* $name]} {
        set wanted $side
        break
      }
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side inside
    }
    dict incr counted $side
    if {$side ne $wanted} {
      if {$wrong < 5} {
        puts "check_floorplan: $name is on the $side side, wanted $wanted"
      }
      incr wrong
    }
    if {$name eq "clk"} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
      if {$offset <= 0.01 * [$die dx]} {
        pass [format "clk at the north centre, %.2f um off" [microns $offset]]
      } else {
        miss [format "clk is %.2f um from the north centre" [microns $offset]]
      }
    }
  }
  if {$wrong == 0} {
    pass "every pin on its side ([join [lmap {side count} $counted {format "%s %d" $side $count}] {, }])"
  } else {
    miss "$wrong pins on the wrong side"
  }

  # Window macros: one row flush on the south edge, pairs Y, Cb, Cr from the west with
  # the even-word macro MY and the odd-word macro R0 around a 15 um channel
  set window {}
  set source {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x128"} {
      if {[regexp {g_ram\\\[([0-5])\\\]} [$inst getName] -> index]} {
        dict set window $index $inst
      } else {
        miss "window macro [$inst getName] has no index in its name"
      }
    } elseif {$name eq "fakeram7_64x256"} {
      lappend source $inst
    }
  }
  if {[dict size $window] != 6 || [llength $source] != 1} {
    miss "found [dict size $window] window macros and [llength $source] source macros, not 6 and 1"
  } else {
    set previous_east [$core xMin]
    set row_top 0
    for {set index 0} {$index < 6} {incr index} {
      set inst [dict get $window $index]
      set box [$inst getBBox]
      set wanted [expr {$index % 2 ? "R0" : "MY"}]
      set gap [expr {$index % 2 ? [units 15] : 0}]
      set plane [lindex {Y Cb Cr} [expr {$index / 2}]]
      set problems {}
      if {[$inst getOrient] ne $wanted} {
        lappend problems "orientation [$inst getOrient], not $wanted"
      }
      if {[$box yMin] != [$core yMin]} {
        lappend problems "not on the south edge of the core"
      }
      if {abs([$box xMin] - $previous_east - $gap) > [units 0.01]} {
        lappend problems [format "%.2f um from its west neighbour, not %.0f" \
          [microns [expr {[$box xMin] - $previous_east}]] [microns $gap]]
      }
      if {![$inst isFixed]} {
        lappend problems "not fixed"
      }
      if {[llength $problems]} {
        miss "window macro $index ($plane) [join $problems {, }]"
      } else {
        pass "window macro $index ($plane) $wanted at [box_text $box]"
      }
      set previous_east [$box xMax]
      set row_top [expr {max($row_top, [$box yMax])}]
    }

    # source macro in the north-west, pins facing east, at least 14 um of rows above the row
    set inst [lindex $source 0]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne "MY"} {
      lappend problems "orientation [$inst getOrient], not MY"
    }
    if {[$box xMin] != [$core xMin] || [$core yMax] - [$box yMax] >= [units 0.27]} {
      lappend problems "not flush in the north-west corner of the core"
    }
    if {[$box yMin] - $row_top < [units 14]} {
      lappend problems [format "%.2f um above the window row, under 14" [microns [expr {[$box yMin] - $row_top}]]]
    }
    if {[llength $problems]} {
      miss "source macro [join $problems {, }]"
    } else {
      pass "source macro MY at [box_text $box]"
    }

    # soft blockages at the three channel mouths
    for {set pair 0} {$pair < 3} {incr pair} {
      set west [[[dict get $window [expr {2 * $pair}]] getBBox] xMax]
      set east [[[dict get $window [expr {2 * $pair + 1}]] getBBox] xMin]
      set found 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] >= $west && [$box xMax] <= $east
            && [$box yMax] >= $row_top - [units 1]} {
          set found 1
        }
      }
      if {$found} {
        pass "soft blockage at the mouth of channel [lindex {Y Cb Cr} $pair]"
      } else {
        miss "no soft blockage at the mouth of channel [lindex {Y Cb Cr} $pair]"
      }
    }
  }

  # Clock gates: none behind another gate. The floorplan stage folds each gate whose clock
  # comes from another gate's output into the gate ahead of it, since every gate level delays
  # its registers' clock against the registers that compute its enable.
  set gates 0
  set nested {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend nested "[$inst getName] behind [$driver getName]"
        break
      }
      if {![is_repeater $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$gates == 0} {
    miss "no clock gate found"
  } elseif {[llength $nested] == 0} {
    pass "$gates clock gates, none behind another gate"
  } else {
    miss "[llength $nested] of $gates clock gates behind another gate, the first: [lindex $nested 0]"
  }

  # routing layers: signals up to M7, supply pins on M9
  set top [$block getMaxRoutingLayer]
  set top_name [[$tech findRoutingLayer $top] getName]
  if {$top_name eq "M7"} {
    pass "max routing layer M7"
  } else {
    miss "max routing layer $top_name, not M7"
  }
  set routed 0
  set high 0
  set decoder [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                             $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > 7} {
        incr high
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$high == 0} {
    pass "no signal wire above M7 on $routed routed nets"
  } else {
    miss "$high signal nets routed above M7"
  }
  set high 0
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$port getSigType] in {POWER GROUND}} {
          if {[[$box getTechLayer] getName] ne "M9"} {
            incr high
          }
        } elseif {$level > 7} {
          incr high
        }
      }
    }
  }
  if {$high == 0} {
    pass "signal pins on M7 or below, supply pins on M9"
  } else {
    miss "$high pin shapes on the wrong layer"
  }
}

# scan chains, traced through buffers and inverters from each scan_in pin
proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend loads $port
    }
  }
  return $loads
}

proc net_driver {net} {
  set pin [$net getFirstOutput]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getInst]}]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# nearest clock gate above a leaf clock net
proc clock_gate {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![is_repeater $driver]} {
      return none
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Judge the chains only once they are stitched, which the place stage does after global
# placement
if {!$judge_chains} {
  puts "check_floorplan: scan chains are judged on the final database, not here"
} elseif {$placement_name eq "global placement"} {
  puts "check_floorplan: scan chains are stitched after global placement, not judged here"
} else {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops $inst 0
    }
  }
  set chain_problems 0
  set lengths {}
  set pclk_chains 0
  set leaf_nets {}
  set leaf_runs 0
  set run_limit 0
  set total_crossings 0
  set total_gate_crossings 0
  set disordered {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "scan_in\[$chain\] is missing or unconnected"
      incr chain_problems
      continue
    }
    set loads [scan_loads [$port getNet]]
    set flops {}
    set domains {}
    set end ""
    while {[llength $loads] == 1 && [lindex $loads 0] ne "NULL"} {
      set item [lindex $loads 0]
      if {[string match *dbBTerm* $item]} {
        set end [$item getName]
        break
      }
      if {[dict get $scan_flops $item]} {
        break
      }
      dict set scan_flops $item 1
      lappend flops $item
      dict set domains [clock_root $item] 1
      set loads [scan_loads [[$item findITerm QN] getNet]]
    }
    set problems {}
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "ends on [expr {$end eq "" ? "[llength $loads] loads" : $end}], not scan_out\[$chain\]"
    }
    if {[dict size $domains] == 0} {
      lappend problems "reaches no scan flop"
    } elseif {[dict size $domains] > 1} {
      lappend problems "mixes clocks [join [dict keys $domains] { and }]"
    }
    set domain [lindex [dict keys $domains] 0]
    set last [lindex $flops end]
    if {[llength $flops] && [regexp {_sync\.|reset_delay|in_reset_p} [$last getName]]} {
      lappend problems "ends on [$last getName], a reset-delay flop or synchronizer"
    }

    # count leaf crossings and gate crossings
    set leaves {}
    set crossings 0
    set gate_crossings 0
    set previous NULL
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      dict set leaves $leaf 1
      dict set leaf_nets $leaf 1
      if {$previous ne "NULL" && $leaf ne $previous} {
        incr crossings
        if {[clock_gate $leaf] ne [clock_gate $previous]} {
          incr gate_crossings
        }
      }
      set previous $leaf
    }
    puts [format "check_floorplan: chain %2d %-4s %5d flops, %4d leaves, %5d leaf crossings, %4d gate crossings" \
      $chain $domain [llength $flops] [dict size $leaves] $crossings $gate_crossings]
    incr total_crossings $crossings
    incr total_gate_crossings $gate_crossings

    # Allow one leaf run more than the chain has leaves, because keeping the chain end off
    # a reset-delay flop can split one run.
    set runs [expr {[llength $flops] ? $crossings + 1 : 0}]
    incr leaf_runs $runs
    incr run_limit [expr {[dict size $leaves] + 1}]
    if {$runs > [dict size $leaves] + 1} {
      lappend disordered $chain
    }

    if {[llength $problems]} {
      miss "chain $chain [join $problems {, }]"
      incr chain_problems
    }
    if {$domain eq "pclk"} {
      incr pclk_chains
      if {$chain != 15} {
        miss "pclk registers on chain $chain, but the constraints time chain 15 on pclk"
      }
    } else {
      lappend lengths [llength $flops]
    }
  }
  set unchained 0
  dict for {inst used} $scan_flops {
    if {!$used} {
      incr unchained
    }
  }
  if {$chain_problems == 0 && $unchained == 0 && $pclk_chains == 1} {
    pass "16 chains hold all [dict size $scan_flops] scan flops, pclk on a chain of its own"
  } else {
    miss "$chain_problems broken chains, $unchained scan flops on no chain, $pclk_chains chains in pclk"
  }
  if {[llength $lengths] == 15} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest <= 1} {
      pass "clk chains balanced, $shortest to $longest flops"
    } else {
      miss "clk chains unbalanced, $shortest to $longest flops"
    }
  }

  # tree order by leaf runs
  if {[llength $disordered] == 0} {
    pass "chains in tree order, $total_crossings leaf crossings over [dict size $leaf_nets] leaves,\
      $total_gate_crossings between clock gates"
  } else {
    miss "[llength $disordered] chains out of tree order ([join $disordered {, }]), $leaf_runs leaf runs\
      against at most $run_limit, $total_crossings leaf crossings over [dict size $leaf_nets] leaves,\
      $total_gate_crossings between clock gates"
  }
}

# Spares and revision straps, judged with the chains on the final database, where a metal
# fix finds them
set spare_reach 20.0
set spare_share_limit 3.0
if {$judge_chains && $placement_name ne "global placement"} {
  set registers {}
  set nearby {inv1 {} nand2 {} nor2 {}}
  set spare_area 0.0
  set cell_area 0.0
  set partners {}
  set straps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + $area}]
      if {[regexp {^spare_x\d+y\d+_(inv1|nand2|nor2)$} $name -> kind]} {
        dict lappend nearby $kind [list $x $y]
      } elseif {[regexp {^spare_revision_(\d+)_tie(hi|lo)$} $name -> bit]} {
        dict set partners $bit $inst
      }
    } elseif {[$master isSequential]} {
      lappend registers [list $name $x $y]
    } elseif {[regexp {^u_cfg_regs\.g_revision\\?\[(\d+)\\?\]\.u_strap\.} $name -> bit]} {
      dict set straps $bit $inst
    }
  }

  # every register within reach of an inverter, a NAND2 and a NOR2 spare
  set worst {0 none none}
  set beyond 0
  foreach register $registers {
    lassign $register name x y
    foreach kind {inv1 nand2 nor2} {
      set best 1e9
      foreach point [dict get $nearby $kind] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      set best [expr {$best / double($dbu)}]
      if {$best > [lindex $worst 0]} {
        set worst [list $best $kind $name]
      }
      if {$best > $spare_reach} {
        incr beyond
      }
    }
  }
  lassign $worst distance kind name
  if {$beyond == 0 && [llength $registers] > 0} {
    pass [format "every one of %d registers within %.0f um of an inv1, a nand2 and a nor2 spare, the farthest %.1f um (%s from %s)" \
      [llength $registers] $spare_reach $distance $kind $name]
  } else {
    miss [format "%d register and kind pairs beyond %.0f um of a spare, the farthest %.1f um (%s from %s)" \
      $beyond $spare_reach $distance $kind $name]
  }

  set share [expr {100 * $spare_area / $cell_area}]
  if {$share > 0 && $share <= $spare_share_limit} {
    pass [format "spares take %.1f um2, %.2f%% of the cell area" $spare_area $share]
  } else {
    miss [format "spares take %.1f um2, %.2f%% of the cell area, against more than 0 and at most %.0f%%" \
      $spare_area $share $spare_share_limit]
  }

  # each strap beside its partner, on the same row, both fixed
  set apart {}
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $straps $bit] || ![dict exists $partners $bit]} {
      lappend apart "$bit missing"
      continue
    }
    set strap [[dict get $straps $bit] getBBox]
    set partner [[dict get $partners $bit] getBBox]
    if {[$strap yMin] != [$partner yMin] || ([$strap xMax] != [$partner xMin] && [$partner xMax] != [$strap xMin])
        || ![[dict get $straps $bit] isFixed] || ![[dict get $partners $bit] isFixed]} {
      lappend apart "$bit apart"
    }
  }
  if {[llength $apart] == 0} {
    pass "8 revision straps, each abutting its partner, both fixed"
  } else {
    miss "revision straps: [join $apart {, }]"
  }
}

if {$misses} {
  puts "FLOORPLAN FAIL ($misses misses)"
  exit 1
}
puts "FLOORPLAN PASS"
