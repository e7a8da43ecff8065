# Clock tree

set stage_start [clock seconds]
set design_input 4_place.odb
source [file join [file dirname [info script]] stage.tcl]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Size every clock gate up and move it to the middle of the pins it drives, so that each
# gate sits beside its registers and an SRAM gate beside its macro clock pin. The RTL's
# one-unit gates gave over 100 ps of gate delay and 380 ps of slew on an SRAM clock.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster $gate_master
  set x 0
  set y 0
  set count 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {[$pin isInputSignal] && $found} {
      incr x $pin_x
      incr y $pin_y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count - [$gate_master getWidth] / 2}] \
      [expr {$y / $count - [$gate_master getHeight] / 2}]
    incr gates
  }
}
detailed_placement
puts "cts: $gates clock gates sized up and moved beside their loads"

# Take the SRAM gates off the tree. The tree builder would balance each one against the
# deepest register branch and pad it with delay buffers, and they are hung back on the
# tree afterwards at a chosen arrival.
set sram_gates {}
foreach pin [sta::all_registers -clock_pins] {
  set macro_clock [sta::sta_to_db_pin $pin]
  set macro [$macro_clock getInst]
  if {[[$macro getMaster] isBlock]} {
    set gate [[$macro_clock getNet] getFirstOutput]
    set gate_clock [[$gate getInst] findITerm CLK]
    lappend sram_gates $pin $gate_clock [$gate_clock getNet]
    $gate_clock disconnect
  }
}
puts "cts: [expr {[llength $sram_gates] / 3}] SRAM gates taken off the tree"

# Root the core tree just above the window macro row, at the centre of the clk registers.
set core [$block getCoreArea]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= [$core yMin]} {
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set x 0
set y 0
set clock_pins [all_registers -clock clk -clock_pins]
foreach pin $clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
  incr x $pin_x
  incr y $pin_y
}
set root_x [microns [expr {$x / [llength $clock_pins]}]]
set root_y [expr {max([microns $row_top] + 4.0, [microns [expr {$y / [llength $clock_pins]}]])}]
set clock_net [[$block findBTerm clk] getNet]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$clock_net getName] -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_root
puts [format "cts: clk root at (%.1f, %.1f) um, macro row top at %.1f um" $root_x $root_y \
  [microns $row_top]]

# build the trees
repair_clock_inverters
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
  -repair_clock_nets
puts "cts: trees built after [elapsed]"

# Level the register latencies. The tree builder balances each gate's branch on its own,
# which left 100 ps between the earliest and latest branches. Delay buffers of about 20 ps
# each go in front of the early registers, up to the latest leaf net: first in front of
# each gate that drives no other gate, by the least that all its registers need, which also
# gives its enable more time, then in front of each leaf net that is still early. Later
# rounds correct the estimate.
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set tolerance 10e-12
set step 20e-12

# the clock gate that a pin's clock passes last, or NULL
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst getFirstInput] getNet]
  }
  return NULL
}

# Group the registers' latencies by leaf net and by gate.
proc register_latencies {} {
  set leaves {}
  set gates {}
  dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [$iterm getNet] [list $pin [dict get $times slow]]
      dict lappend gates [gate_above $iterm] [dict get $times slow]
    }
  }
  return [list $leaves $gates]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

lassign [register_latencies] leaves gates
set latest [tcl::mathfunc::max {*}[lmap entries [dict values $leaves] {
  mean [lmap entry $entries {lindex $entry 1}]
}]]
set parents {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set inst [sta::sta_to_db_inst $cell]
  dict set parents [gate_above [$inst findITerm CLK]] 1
}
set level_buffers 0
dict for {gate values} $gates {
  if {$gate eq "NULL" || [dict exists $parents $gate]} {
    continue
  }
  set pins [list [sta::find_pin [[$gate findITerm CLK] getName]]]
  for {set count [expr {int(($latest - [tcl::mathfunc::max {*}$values]) / $step)}]} {$count > 0} {incr count -1} {
    insert_buffer -buffer_cell $tree_buffer -load_pins $pins -buffer_name clock_level_delay
    incr level_buffers
  }
}
puts [format "cts: %d buffers in front of gates towards %.1f ps" $level_buffers [expr {$latest * 1e12}]]

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  lassign [register_latencies] leaves gates
  set means {}
  dict for {net entries} $leaves {
    dict set means $net [mean [lmap entry $entries {lindex $entry 1}]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {net mean} $means {
    if {$mean < $latest - $tolerance} {
      set pins [lmap entry [dict get $leaves $net] {lindex $entry 0}]
      for {set count [expr {max(1, round(($latest - $mean) / $step))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell $tree_buffer -load_pins $pins -buffer_name clock_level_delay
        incr level_buffers
      }
      incr padded
    }
  }
  puts [format "cts: round %d, %d leaf nets delayed towards %.1f ps" $round $padded [expr {$latest * 1e12}]]
  if {!$padded} {
    break
  }
}
estimate_parasitics -placement
puts "cts: $level_buffers buffers level the registers"

# Split the long leaf wires. On m01 the levelling left u_cfg_regs.status[1] 95.6 um from
# the buffer that drove its leaf net, the other twelve loads within 8 um, and the routed
# wire gave its clock pin 78.8 ps of slew at TT against the limit of 60; a larger driver took
# under 3 ps off. Each register or macro clock pin farther than the reach below from its
# driver gets a tree buffer halfway, placed here so that the later passes legalize it and
# time it with the rest. The reach sits below m01's second far pin (86.4 um, 57.7 ps).
source [file join [file dirname [info script]] clock_reach.tcl]
set reach 60.0
set far [far_clock_pins $reach]
foreach entry $far {
  lassign $entry pin net driver distance x y
  insert_buffer -buffer_cell $tree_buffer -load_pins [list [sta::find_pin [$pin getName]]] \
    -location [list $x $y] -buffer_name tree_reach
  puts [format "cts: %s %.1f um from %s, a buffer at (%.1f, %.1f) um" [$pin getName] $distance \
    [[$driver getInst] getName] $x $y]
}
puts "cts: [llength $far] register clock pins farther than $reach um from their drivers"
estimate_parasitics -placement

# Hang each SRAM gate back on the ungated tree so that its macro clock comes about 30 ps
# ahead of the registers that write and read the macro. The lead gives the macro inputs
# their 50 ps of hold and the read data more time. Each gate starts on the nearest buffer
# below its own net, moves up the tree while it is late and takes delay buffers while it
# is early. Parasitics are estimated again after each round, since timing refuses stale ones.
set lead 30e-12

# clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin} {
  sta::worst_slack -max
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
}

set register_latency {}
dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
  dict set register_latency [get_full_name [$pin instance]] [dict get $times slow]
}

set hangs {}
foreach {macro_pin gate_clock net} $sram_gates {
  set macro [$macro_pin instance]

  # target the mean latency of the registers around the macro, less the lead
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {$pin ne $macro_pin} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set around {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $register_latency $name]} {
      lappend around [dict get $register_latency $name]
    }
  }
  set registers [expr {[tcl::mathop::+ {*}$around] / [llength $around]}]

  # find the nearest buffer below the gate's own net, which no other gate follows
  lassign [$gate_clock getAvgXY] found gate_x gate_y
  set nearest {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets tree_net]
    foreach pin [$tree_net getITerms] {
      set inst [$pin getInst]
      set output [$inst getFirstOutput]
      # the tree builder's dummy loads drive nothing
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lassign [$output getAvgXY] found tap_x tap_y
        set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $output]
        }
      }
    }
  }
  $gate_clock connect [[lindex $nearest 1] getNet]
  dict set hangs $gate_clock [list $macro_pin $registers [list $gate_x $gate_y] 0]
}

for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set offsets {}
  dict for {gate_clock hang} $hangs {
    dict set offsets $gate_clock [expr {[arrival [lindex $hang 0]] - ([lindex $hang 1] - $lead)}]
  }

  # Insert the delay buffers before moving any gate, because the buffer insertion cannot
  # run on parasitics that a moved pin has made stale.
  set changed 0
  dict for {gate_clock offset} $offsets {
    lassign [dict get $hangs $gate_clock] macro_pin registers location delays
    if {$offset < -$tolerance} {
      insert_buffer -buffer_cell $tree_buffer -load_pins [list [sta::find_pin [$gate_clock getName]]] \
        -location [lmap value $location {microns $value}] -buffer_name sram_clock_delay
      dict set hangs $gate_clock [list $macro_pin $registers $location [incr delays]]
      incr changed
    }
  }
  dict for {gate_clock offset} $offsets {
    set tap [[$gate_clock getNet] getFirstOutput]
    set parent [[[$tap getInst] getFirstInput] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$offset > $tolerance && ![lindex [dict get $hangs $gate_clock] 3] && $parent_driver ne "NULL"
        && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      $gate_clock disconnect
      $gate_clock connect $parent
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
dict for {gate_clock hang} $hangs {
  lassign $hang macro_pin registers location delays
  puts [format "cts: %s clock at %.1f ps with %d delay buffers, its registers at %.1f ps" \
    [get_full_name [$macro_pin instance]] [expr {[arrival $macro_pin] * 1e12}] $delays \
    [expr {$registers * 1e12}]]
}

# Read the constraints again, because the port budgets now count from the built tree.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_corners "cts before repair"

# Repair setup by sizing and VT swaps in bounded passes, because one clock-gate enable that
# sizing cannot mend held an unbounded repair for 85 minutes. New buffers wait for the
# global-route stage, whose wires they need: with buffering here the bounded repair still
# took 52 minutes at c03, and 3,649 of its 4,205 changes were VT swaps. Hold is mended at
# global route, in one place.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_last_gasp \
  -max_iterations 300
puts "cts: setup repaired after [elapsed]"

# Mend the slews that the tree and the resized cells left, with scan_en and test_mode
# released from case analysis so that their trees count. The margin of 20% covers the
# routed wires, which the placement estimate undercounts.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis [expr {$flow_mode eq "shift"}] $test_pins
puts "cts: slews repaired after [elapsed]"

# legalize
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations after the tree"
}
global_connect
check_supplies

# report
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks clk > [file join $build_dir reports cts_latency.rpt]
report_corners "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > [file join $build_dir reports cts_paths.rpt]

write_db [file join $build_dir 5_cts.odb]
puts "cts: done in [elapsed]"
