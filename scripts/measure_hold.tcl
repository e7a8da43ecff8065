# Hold buffer measurement

set step $::env(HOLD_STEP)
set out_dir [file normalize $::env(HOLD_OUT)]
file mkdir $out_dir
set scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
set uncertainty 8.0

# statistics of a list
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc summary {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "%6d  mean %7.1f  median %7.1f  p1 %7.1f  min %7.1f  max %7.1f" [llength $values] \
    [mean $values] [percentile $values 0.5] [percentile $values 0.01] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Compare the delay cells with the hold buffer, one instance each
if {$step eq "cells"} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    read_liberty -corner $corner \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
  }

  set cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set netlist [file join $out_dir delay_cells.v]
  set file [open $netlist w]
  set ports {}
  foreach cell $cells {
    lappend ports in_$cell out_$cell
  }
  puts $file "module delay_cells ([join $ports ", "]);"
  foreach cell $cells {
    puts $file "  input in_$cell;\n  output out_$cell;"
    puts $file "  ${cell}_ASAP7_75t_R u_$cell (.A(in_$cell), .Y(out_$cell));"
  }
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design delay_cells

  # Time each cell from a port with a 20 ps slew into a 1.5 fF load.
  create_clock -name virtual -period 1000
  set_input_delay 0 -clock virtual [all_inputs]
  set_output_delay 0 -clock virtual [all_outputs]
  set_input_transition 20 [all_inputs]
  set_load 1.5 [all_outputs]

  # Take the leakage from the state-independent leakage_power group of each Liberty.
  set leakage {}
  foreach corner {ss tt ff} {
    set text [exec zcat $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz]
    foreach cell $cells {
      set start [string first "cell (${cell}_ASAP7_75t_R)" $text]
      regexp -start $start {leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*related_pg_pin : VDD;} \
        $text -> value
      dict set leakage $cell $corner $value
    }
  }

  foreach cell $cells {
    set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_R] 0]
    puts [format "cells: %-8s area %.4f um2" $cell [get_property $lib_cell area]]
    foreach corner {ss tt ff} {
      set delays {}
      foreach edge {-rise_to -fall_to} {
        set path [find_timing_paths -path_delay max -scenes $corner $edge [get_ports out_$cell]]
        lappend delays [expr {[$path data_arrival_time] * 1e12}]
      }
      set pin [get_lib_pins *_[string toupper $corner]_*/${cell}_ASAP7_75t_R/A]
      puts [format "cells: %-8s %s  rise %5.1f ps  fall %5.1f ps  A %.3f fF  leakage %.1f pW" $cell \
        $corner {*}$delays [get_property $pin capacitance] [dict get $leakage $cell $corner]]
    }
  }
  exit
}

# read the stage's database with the flow's Liberty, constraints and wire RC
set design_input [dict get {classify 7_final.odb cause 5_cts.odb margin 5_grt.odb} $step]
set ::clock_tree_built 1
source [file join $scripts setup.tcl]
source [file join $scripts routed_stage.tcl]
set block [ord::get_db_block]
set stage_start [clock seconds]

# the worst hold path of each endpoint under the slack limit, as {endpoint {slack startpoint}}
proc endpoint_slacks {scene slack_max} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $slack_max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] \
      [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $slacks
}

# The class of a hold check: a path from an input port, or the kind of pin that it ends on.
proc check_class {endpoint startpoint} {
  if {[string first / $startpoint] < 0} {
    return port
  }
  if {[string first / $endpoint] < 0} {
    return output
  }
  set pin [sta::find_pin $endpoint]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {[string match SDFH* $cell] && $lib_pin eq "SI"} {
    return si
  }
  if {$lib_pin eq "D"} {
    return d
  }
  return "other:[regsub {_ASAP7_75t_.*} $cell {}]/$lib_pin"
}

proc write_slacks {name slacks} {
  set file [open [file join $::out_dir $name] w]
  dict for {scene ends} $slacks {
    dict for {endpoint entry} $ends {
      puts $file [list $scene $endpoint {*}$entry]
    }
  }
  close $file
}

proc read_slacks {name} {
  set slacks {}
  set file [open [file join $::out_dir $name]]
  while {[gets $file line] >= 0} {
    lassign $line scene endpoint slack startpoint
    dict set slacks $scene $endpoint [list $slack $startpoint]
  }
  close $file
  return $slacks
}

if {$step eq "classify"} {
  read_parasitics [file join $build_dir 7_final.spef]
  set_propagated_clock [all_clocks]
  report_corners "classify final"

  # Keep the extracted hold slack of each endpoint for the margin step.
  set final {}
  foreach scene [sta::scenes] {
    dict set final $scene [endpoint_slacks $scene 200]
  }
  write_slacks final_slack.txt $final

  # Keep the masters, which the margin step sets on the global-route database.
  set file [open [file join $out_dir final_masters.txt] w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $file

  # Follow each hold buffer through further hold buffers to the pins it delays.
  proc chain_ends {cell} {
    if {[dict exists $::ends_of $cell]} {
      return [dict get $::ends_of $cell]
    }
    set ends {}
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction==output"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set load [get_full_name [get_cells -of_objects $pin]]
      if {[string match route_hold_delay* $load]} {
        lappend ends {*}[chain_ends $load]
      } else {
        lappend ends [get_full_name $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend ends [get_full_name $port]
    }
    dict set ::ends_of $cell $ends
    return $ends
  }
  set ends_of {}
  set buffers [lsort [lmap cell [get_cells route_hold_delay*] {get_full_name $cell}]]
  puts "classify: [llength $buffers] hold buffers"

  # Class each end by its worst hold path at either corner. A pin inside the logic is
  # classed by the endpoint of the worst hold path through it.
  set end_class {}
  foreach buffer $buffers {
    foreach end [chain_ends $buffer] {
      if {[dict exists $end_class $end]} {
        continue
      }
      set worst {}
      foreach scene [sta::scenes] {
        if {[dict exists $final $scene $end]} {
          lassign [dict get $final $scene $end] slack startpoint
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $end $startpoint]
          }
        }
      }
      set inside ""
      if {$worst eq ""} {
        set path [find_timing_paths -path_delay min -through [sta::find_pin $end]]
        set endpoint [get_full_name [get_property $path endpoint]]
        set worst [list [get_property $path slack] $endpoint \
          [get_full_name [get_property $path startpoint]]]
        if {$endpoint ne $end} {
          set cell [get_property [get_cells -of_objects [sta::find_pin $end]] ref_name]
          set inside "[regsub {_ASAP7_75t_.*} $cell {}]/[get_property [sta::find_pin $end] lib_pin_name] to "
        }
      }
      lassign $worst slack endpoint startpoint
      set class [check_class $endpoint $startpoint]
      if {$class eq "port"} {
        set class "port:[regsub {\[.*} $startpoint {}] to [get_property [sta::find_pin $endpoint] lib_pin_name]"
      }
      dict set end_class $end "$inside$class"
    }
  }

  # count buffers and ends per class
  set buffer_count {}
  set end_count {}
  set file [open [file join $out_dir hold_buffer_ends.txt] w]
  foreach buffer $buffers {
    set labels [lsort -unique [lmap end [chain_ends $buffer] {dict get $end_class $end}]]
    dict incr buffer_count [join $labels +]
    puts $file [list $buffer [join $labels +] {*}[chain_ends $buffer]]
  }
  close $file
  dict for {end class} $end_class {
    dict incr end_count $class
  }
  set totals {}
  foreach class [lsort [dict keys $buffer_count]] {
    set ends [expr {[dict exists $end_count $class] ? [dict get $end_count $class] : 0}]
    puts [format "classify: %-40s %6d buffers %6d pins" $class [dict get $buffer_count $class] $ends]
    set group [expr {[string match "* to d" $class] ? "gate input" : [regsub {:.*} $class {}]}]
    dict incr totals "$group buffers" [dict get $buffer_count $class]
    dict incr totals "$group pins" $ends
  }
  dict for {key count} $totals {
    puts "classify: $count $key"
  }
  puts "classify: done in [elapsed]"
  exit
}

# the early arrival of the rising clock edge at a register clock pin, in ps
proc clock_arrival {pin scene} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time < $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# the parts of a hold check, in ps, which add up to its slack
proc decompose {path scene} {
  set points [get_property $path points]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set arrival [get_property [lindex $points end] arrival]
  set previous [get_property [lindex $points 0] arrival]
  set launch_pins [[$path path] pins]
  set index [lsearch -exact [lmap pin $launch_pins {get_full_name $pin}] $startpoint]
  set register [expr {[string first / $startpoint] >= 0}]
  if {$register} {
    set launch [clock_arrival [lindex $launch_pins [expr {$index + 1}]] $scene]
  } else {
    set launch [expr {[[[$path path] start_path] arrival] * 1e12}]
  }
  set clock_to_q [expr {$register ? $previous - $launch : 0.0}]

  # Split the data path into cells and wires by the kind of pin each arc ends on. The arc
  # out of an input port is its driving cell.
  set wire 0.0
  set from_port [expr {!$register}]
  foreach point [lrange $points 1 end] {
    set time [get_property $point arrival]
    if {!$from_port && [get_property [get_property $point pin] direction] eq "input"} {
      set wire [expr {$wire + $time - $previous}]
    }
    set previous $time
    set from_port 0
  }
  set data [expr {$arrival - $launch - $clock_to_q}]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set hold [expr {[$path margin] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  set crpr [expr {$capture + $::uncertainty + $hold - $required}]

  # Compare the leaf clock driver and the nearest clock gate of the two registers.
  set sharing none
  set capture_pins [lmap pin [[$path target_clk_path] pins] {get_full_name $pin}]
  if {$register} {
    set launch_clock [lmap pin [lrange $launch_pins [expr {$index + 2}] end] {get_full_name $pin}]
    set capture_clock [lrange $capture_pins 1 end]
    set launch_gate [lsearch -inline -glob $launch_clock */GCLK]
    set capture_gate [lsearch -inline -glob $capture_clock */GCLK]
    if {[lindex $launch_clock 0] eq [lindex $capture_clock 0]} {
      set sharing leaf
    } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
      set sharing gate
    }
  } else {
    set sharing port
  }
  return [dict create endpoint $endpoint startpoint $startpoint \
    class [check_class $endpoint $startpoint] slack [get_property $path slack] \
    launch $launch capture $capture skew [expr {$capture - $launch}] crpr $crpr \
    clock_to_q $clock_to_q data $data wire $wire cells [expr {$data - $wire}] hold $hold \
    sharing $sharing]
}

# the worst hold slack of each endpoint with the derates as they are set
proc slack_map {scene} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 10000 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

if {$step eq "cause"} {
  # With HOLD_ORDER=1, order the scan chains by the built tree first, as the global-route
  # stage does before it routes, so that the scan pairs are the ones that its hold repair
  # meets.
  if {[info exists ::env(HOLD_ORDER)] && $::env(HOLD_ORDER)} {
    source [file join $scripts scan_order.tcl]
    order_scan_chains
    detailed_placement
    puts "cause: chains ordered by the tree after [elapsed]"
  }
  # route as the global-route stage does and time in that state
  source [file join $scripts routing_layers.tcl]
  global_route
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_corners "cause grt"
  puts "cause: routed after [elapsed]"

  set checks {}
  foreach scene [sta::scenes] {
    dict set checks $scene [lmap path [find_timing_paths -path_delay min -scenes $scene \
      -slack_max 10000 -group_path_count 1000000 -endpoint_path_count 1] {decompose $path $scene}]
    puts "cause: $scene [llength [dict get $checks $scene]] hold checks decomposed after [elapsed]"
  }

  # Report the worst check of each class and clock sharing at each corner.
  set report [file join $out_dir cause_examples.rpt]
  file delete $report
  foreach scene [sta::scenes] {
    set worst {}
    foreach check [dict get $checks $scene] {
      set key "[dict get $check class] [dict get $check sharing]"
      if {![dict exists $worst $key] || [dict get $check slack] < [dict get $worst $key slack]} {
        dict set worst $key $check
      }
    }
    dict for {key check} $worst {
      report_checks -path_delay min -format full_clock_expanded -scenes $scene \
        -to [sta::find_pin [dict get $check endpoint]] >> $report
    }
  }

  # Measure the derate cost by taking it off the clock paths and then off everything.
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -clock -early 1.0
  set_timing_derate -clock -late 1.0
  set clock_free {}
  foreach scene [sta::scenes] {
    dict set clock_free $scene [slack_map $scene]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 $sram_cells
  set_timing_derate -late -cell_delay 1.0 $sram_cells
  set derate_free {}
  foreach scene [sta::scenes] {
    dict set derate_free $scene [slack_map $scene]
  }
  report_corners "cause grt, no derate"

  set parts {launch capture skew crpr clock_to_q cells wire hold slack clock_ocv data_ocv}
  set decomposed {}
  set file [open [file join $out_dir cause_checks.txt] w]
  puts $file "scene endpoint startpoint class sharing $parts"
  foreach scene [sta::scenes] {
    foreach check [dict get $checks $scene] {
      set endpoint [dict get $check endpoint]
      set slack [dict get $check slack]
      set clock_ocv [expr {[dict get $clock_free $scene $endpoint] - $slack}]
      set data_ocv [expr {[dict get $derate_free $scene $endpoint] - $slack - $clock_ocv}]
      dict set check clock_ocv $clock_ocv
      dict set check data_ocv $data_ocv
      set net_skew [expr {[dict get $check skew] - [dict get $check crpr]}]
      dict set check net_skew $net_skew
      dict set check nominal_skew [expr {$net_skew - $clock_ocv}]
      dict lappend decomposed $scene $check
      set line [list $scene $endpoint [dict get $check startpoint] [dict get $check class] \
        [dict get $check sharing]]
      foreach part $parts {
        lappend line [format %.2f [dict get $check $part]]
      }
      puts $file $line
    }
  }
  close $file

  # Sum up the checks under 15 ps by class, and the scan checks by clock sharing.
  set shown {launch capture crpr net_skew clock_ocv nominal_skew clock_to_q cells wire data_ocv hold slack}
  puts "cause: mean and median, ps: $shown"
  dict for {scene checks} $decomposed {
    set groups {}
    foreach check $checks {
      set class [dict get $check class]
      if {[dict get $check slack] < 15} {
        dict lappend groups $class $check
        if {$class eq "si"} {
          dict lappend groups "si [dict get $check sharing]" $check
        }
      }
      if {$class eq "si"} {
        dict lappend groups "si [dict get $check sharing], all" $check
      }
    }
    foreach group [lsort [dict keys $groups]] {
      set members [dict get $groups $group]
      set line [format "cause: %-5s %-15s %5d" $scene $group [llength $members]]
      foreach part $shown {
        set values [lmap check $members {dict get $check $part}]
        append line [format " %6.1f/%-6.1f" [mean $values] [percentile $values 0.5]]
      }
      puts $line
    }
    foreach sharing {leaf gate none} {
      set slacks [lmap check [dict get $groups "si $sharing, all"] {dict get $check slack}]
      puts "cause: $scene scan pairs on $sharing: [summary $slacks]"
    }
  }

  # Count the endpoints under 15 ps at either corner, by class and by sharing at the worse one.
  set worst {}
  dict for {scene checks} $decomposed {
    foreach check $checks {
      set endpoint [dict get $check endpoint]
      if {[dict get $check slack] < 15 && (![dict exists $worst $endpoint]
          || [dict get $check slack] < [dict get $worst $endpoint slack])} {
        dict set worst $endpoint $check
      }
    }
  }
  set counts {}
  dict for {endpoint check} $worst {
    dict incr counts "[dict get $check class] [dict get $check sharing]"
  }
  dict for {key count} $counts {
    puts "cause: $count endpoints under 15 ps at a corner: $key"
  }

  # Count the buffers that other margins would take by the stage's rule of 12 ps a buffer,
  # with 10 ps more on port paths.
  foreach margin {0 5 10 15} {
    set ends {}
    set buffers {}
    dict for {endpoint check} $worst {
      set class [dict get $check class]
      set wanted [expr {$class eq "port" ? $margin + 10 : $margin}]
      set slack [dict get $check slack]
      if {$slack < $wanted} {
        dict incr ends $class
        dict incr buffers $class [expr {int(ceil(($wanted - $slack) / 12.0))}]
      }
    }
    dict for {class count} $ends {
      puts "cause: margin $margin ps, $class: $count endpoints, [dict get $buffers $class] buffers"
    }
  }
  puts "cause: done in [elapsed]"
  exit
}

if {$step eq "margin"} {
  # Time the routes that the stage stored with the database. A new global route on
  # 5_grt.odb read FF hold 11.2 ps against the stage's own 15.0 ps.
  source [file join $scripts routing_layers.tcl]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_corners "margin grt"
  set grt {}
  foreach scene [sta::scenes] {
    dict set grt $scene [endpoint_slacks $scene 30]
  }

  # Give the global-route database the final masters, so that the comparison below holds
  # the ECO's VT swaps out and leaves the wires alone.
  set swapped 0
  set file [open [file join $out_dir final_masters.txt]]
  while {[gets $file line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
  }
  close $file
  estimate_parasitics -global_routing
  report_corners "margin grt, final masters"
  puts "margin: $swapped instances set to their final master"
  set grt_swapped {}
  foreach scene [sta::scenes] {
    dict set grt_swapped $scene [endpoint_slacks $scene 200]
  }

  # Compare each endpoint under 30 ps at global route with its extracted slack.
  set final [read_slacks final_slack.txt]
  set file [open [file join $out_dir margin_checks.txt] w]
  puts $file "scene endpoint class grt grt_final_masters extracted"
  set shifts {}
  foreach scene [sta::scenes] {
    dict for {endpoint entry} [dict get $grt $scene] {
      lassign $entry slack startpoint
      set class [check_class $endpoint $startpoint]
      set swapped_slack [lindex [dict get $grt_swapped $scene $endpoint] 0]
      set extracted [lindex [dict get $final $scene $endpoint] 0]
      puts $file [list $scene $endpoint $class $slack $swapped_slack $extracted]
      dict lappend shifts "$scene $class" [expr {$extracted - $swapped_slack}]
      dict lappend shifts "$scene $class with swaps" [expr {$extracted - $slack}]
    }
  }
  close $file
  foreach key [lsort [dict keys $shifts]] {
    puts [format "margin: %-28s %s" $key [summary [dict get $shifts $key]]]
  }
  puts "margin: done in [elapsed]"
  exit
}
