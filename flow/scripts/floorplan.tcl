# Floorplan

set stage_start [clock seconds]
set design_input 1_synth.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Swap every flop for the scan flop of the same Vt, except the reset synchronizers, the two
# plain stages behind the pclk reset synchronizer and the crossing synchronizers. Their
# first stages sample another domain, so they must not shift.
set kept_pattern {(^|\.)u_[a-z_]*sync\.|\.core_reset_delay\$|\.core_in_reset_p\$}
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]
      && ![regexp $kept_pattern [$inst getName]]} {
    lappend flops $inst $vt
  } else {
    lappend kept "[$inst getName] ([$master getName])"
  }
}

# The scan flop has two more pins, which swapMaster refuses, so each flop is built anew
# under its own name with D, CLK and QN moved across. Its scan input takes its own QN
# until the chains are stitched after placement, so the pin is timed and adds no wire.
foreach {inst vt} $flops {
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}
set swapped [expr {[llength $flops] / 2}]
puts "scan: $swapped flops swapped to SDFHx1, [llength $kept] left as they are:"
foreach name [lsort $kept] {
  puts "scan:   $name"
}

# Put scan_en on the test pin of every clock gate that synthesis tied low
set reconnected 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
      $test_pin disconnect
      $test_pin connect $scan_enable
      dict set ties [$pin getInst] 1
      incr reconnected
      break
    }
  }
}
puts "scan: $reconnected clock gates moved from a tie to scan_en"
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 27 "clock gate [$inst getName] has no scan_en on its test pin"
  }
}

# remove the ties left without a load
foreach tie [dict keys $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Fold every clock gate that sits behind another gate into one gate on the outer gate's
# clock: its enable becomes the AND of both enables. Both test pins carry scan_en, so
# CLK & (EN1 | SE) & (EN2 | SE) = CLK & ((EN1 & EN2) | SE) and each register sees the same
# pulses. The inner gate's pin then arrives with the outer gate's, one gate level earlier.
# The AND gate is named clock_enable_and_N and its output net clock_enable_fold_N: a Verilog
# module holds instances and nets in one name space, so one name for both breaks the netlist.
proc clock_gate_driving {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICGx* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set folded 0
set nested 1
while {$nested} {
  set nested 0
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set outer [clock_gate_driving $clock_net]
    if {$outer eq ""} {
      continue
    }
    set nested 1
    set and_gate [odb::dbInst_create $block $and_master clock_enable_and_$folded]
    set and_net [odb::dbNet_create $block clock_enable_fold_$folded]
    [$and_gate findITerm A] connect [[$outer findITerm ENA] getNet]
    [$and_gate findITerm B] connect [[$inst findITerm ENA] getNet]
    [$and_gate findITerm Y] connect $and_net
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $and_net
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$outer findITerm CLK] getNet]
    incr folded
  }
}
# an outer gate left with no load goes
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || ([llength [$clock_net getITerms]] == 1 && [llength [$clock_net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$clock_net ne "NULL"} {
      odb::dbNet_destroy $clock_net
    }
    incr unloaded
  }
}
puts "floorplan: $folded clock gates folded into the gate ahead of them, $unloaded gates left without a load removed"

# Report the utilization that the swapped netlist gives the fixed core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze: 53% of the frozen netlist on a die 1.5 times as wide
# as it is tall. The core is 612 rows by 4,627 sites, and the margins below add 2.16 um on
# each side, so the die is 254.178 x 169.56 um (43,098 um2, aspect 1.499).
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_height [expr {612 * $row_height}]
set core_width [expr {4627 * $site_width}]

# The source macro stands above the window row with 14 um of rows between.
set window_master [$db findMaster fakeram_256x128]
set source_master [$db findMaster fakeram7_64x256]
set window_width [microns [$window_master getWidth]]
set window_height [microns [$window_master getHeight]]
set source_height [microns [$source_master getHeight]]
set channel 15.0
set row_width [expr {3 * (2 * $window_width + $channel)}]
set least_height [expr {$window_height + 14.0 + $source_height}]
set south_pins [llength [get_ports {apb_* pclk presetn scan_en test_mode scan_in* scan_out*}]]
set keepout 17.0
set least_width [expr {$row_width + 0.4 * $south_pins + $keepout}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: core %.2f x %.2f um, at least %.1f x %.1f um" \
  $core_width $core_height $least_width $least_height]
if {$core_height < $least_height} {
  utl::error FLW 20 "core height $core_height um leaves no room for the source macro above the window row"
}
if {$core_width < $least_width} {
  utl::error FLW 21 "core width $core_width um leaves no room for the south pins beside the window row"
}

# Leave a margin of eight rows around the core for the pins.
set margin [expr {8 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]

# Place the window macros in facing pairs on the south edge, Y then Cb then Cr from the
# west. Each pair has its even-word macro mirrored on the west and its odd-word macro on
# the east, so both pin edges face the channel.
set planes {Y Cb Cr}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $window_master} {
    continue
  }
  if {![regexp {g_ram\\\[([0-5])\\\]} [$inst getName] -> index]} {
    utl::error FLW 22 "cannot tell the plane of window macro [$inst getName]"
  }
  set pair [expr {$index / 2}]
  set x [expr {$core_west + $pair * (2 * $window_width + $channel)}]
  if {$index % 2} {
    set x [expr {$x + $window_width + $channel}]
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation $orient
  puts "floorplan: [$inst getName] holds [lindex $planes $pair] [expr {$index % 2 ? "odd" : "even"}] words, $orient"
}

# Place the source macro in the north-west corner, mirrored so its pins face east. Its
# foot is rounded down to the M4 pitch, because place_macro puts the pins on tracks and
# would otherwise push the top past the core.
set pitch [microns [[[$db getTech] findLayer M4] getPitch]]
set source_south [expr {floor(($core_north - $source_height) / $pitch) * $pitch}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $source_master} {
    place_macro -macro_name [$inst getName] -location [list $core_west $source_south] -orientation MY
  }
}

# Hold the channel mouths open for the routes up to the lanes. The blockages are soft, so
# global placement keeps out of them and repair buffers may still use them.
set mouth_depth 10.0
for {set pair 0} {$pair < 3} {incr pair} {
  set west [expr {$core_west + $pair * (2 * $window_width + $channel) + $window_width}]
  set top [expr {$core_south + $window_height}]
  create_blockage -soft -region [list $west [expr {$top - $mouth_depth}] [expr {$west + $channel}] $top]
}

# Keep the south-east corner free for the process monitor. The placement blockage covers
# the keep-out and its halo in the core, and the routing blockage runs on to the die edge.
set die [$block getDieArea]
set keepout_west [expr {$core_east - $keepout}]
set keepout_north [expr {$core_south + $keepout}]
create_blockage -region [list $keepout_west $core_south $core_east $keepout_north]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [expr {round($keepout_west * $dbu)}] [$die yMin] [$die xMax] [expr {round($keepout_north * $dbu)}]
}

# Cut the rows under the keep-out, so no rail, tap or cell lands there. Tapcell cuts rows
# for the macros but not for placement blockages. The row just above the keep-out goes
# too, because its lower rail would sit 10 nm from the routing blockage and be trimmed.
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $keepout_north + $row_height || [microns [$box xMax]] <= $keepout_west} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {int(floor(($keepout_west * $dbu - [lindex $origin 0]) / $spacing))}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr cut_rows
}
puts "floorplan: $cut_rows rows cut at the keep-out"

# Place tap and end cells with the kit's settings, whose 2 um row cut around each macro
# is the macro halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Keep the revision straps and their nets as synthesis left them. The tie repair below
# would otherwise give each load of a strap a new tie cell, and the partner that the spare
# step places beside the strap would no longer serve the bit.
set straps 0
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg_regs\.g_revision\\?\[\d+\\?\]\.u_strap\.} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
    incr straps
  }
}
if {$straps != 8} {
  utl::error FLW 28 "$straps revision straps found after synthesis, 8 expected"
}
puts "floorplan: $straps revision straps kept"

# give every other tie load its own tie cell, as the kit flow does
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# set routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

source [file join [file dirname [info script]] pins.tcl]

# Stop on a macro outside the core, on another macro or in the keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    utl::error FLW 23 "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 24 "macro [$inst getName] lies outside the core"
  }
  if {[microns [$box xMax]] > $keepout_west && [microns [$box yMin]] < $keepout_north} {
    utl::error FLW 25 "macro [$inst getName] overlaps the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      utl::error FLW 26 "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# report
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set total_area [expr {$total_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
  [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $core_area \
  [microns [$die xMax]] [microns [$die yMax]]]
puts [format "floorplan: utilization %.1f%% with taps, %d instances, %d macros" \
  [expr {100 * $total_area / $core_area}] [llength [$block getInsts]] [llength $macros]]

check_constraints
write_db [file join $build_dir 2_floorplan.odb]
puts "floorplan: done in [expr {[clock seconds] - $stage_start}] s"
