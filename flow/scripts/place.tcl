# Placement

set stage_start [clock seconds]
set design_input 3_pdn.odb
source [file join [file dirname [info script]] stage.tcl]

set density 0.60
set port_buffer BUFx4f_ASAP7_75t_R

# Repair with scan_en and test_mode released from case analysis. Held constant, their
# nets are skipped, so scan_en would keep one driver for every scan flop, and its slew
# still reaches the SRAM enables through their gates.
proc repair_design_with_test_pins {} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis [expr {$::flow_mode eq "shift"}] $test_pins
}

# derate routing capacity as the kit does, for routability-driven placement
set_global_routing_layer_adjustment M2-M7 0.25

# place without pins, then put the pins on their edges beside the logic that uses them
global_placement -skip_io -density $density
source [file join [file dirname [info script]] pins.tcl]
puts "place: pins placed after [elapsed]"

# Buffer the ports. Buffer_ports passes over inputs under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  insert_buffer -buffer_cell $port_buffer -net [get_nets $name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${name}_port_buffer
}
puts "place: ports buffered after [elapsed]"

# Build scan_en and test_mode as buffer trees by placement cluster. Left to repair_design,
# scan_en reached its scan flops through long chains that read 0.40 ns of slew after
# routing, against the limit of 0.32 ns. Each leaf buffer drives the loads of one 12 um
# bin, at most 24 of them, and each branch buffer up to 12 leaf buffers of one 60 um bin.
proc cluster_pins {pins bin most} {
  set bins {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
    }
    set key [list [expr {int($x / ($bin * $::dbu))}] [expr {int($y / ($bin * $::dbu))}]]
    dict lappend bins $key [list $pin $x $y]
  }
  set clusters {}
  dict for {key entries} $bins {
    set entries [lsort -real -index 1 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $most} {
      lappend clusters [lrange $entries $first [expr {$first + $most - 1}]]
    }
  }
  return $clusters
}

proc buffer_clusters {net_name bin most cell name} {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  foreach cluster [cluster_pins $loads $bin $most] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / [llength $cluster]}]
    insert_buffer -buffer_cell $cell -load_pins [lmap entry $cluster {lindex $entry 0}] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name
  }
  return [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
}

foreach name {scan_en test_mode} {
  set port_load [lindex [[[$block findBTerm $name] getNet] getITerms] 0]
  set root [[[[$port_load getInst] getFirstOutput] getNet] getName]
  set leaves [buffer_clusters $root 12.0 24 BUFx4f_ASAP7_75t_R ${name}_leaf]
  set branches [buffer_clusters $root 60.0 12 BUFx8_ASAP7_75t_R ${name}_branch]
  puts "place: $name tree with $leaves leaf buffers under $branches branch buffers"
}
estimate_parasitics -placement
repair_design_with_test_pins
puts "place: test signals buffered after [elapsed]"

# timing-driven placement
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
puts "place: global placement done after [elapsed]"
report_wns
report_tns
global_connect
check_supplies
write_db [file join $build_dir 4_gpl.odb]

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# repair
estimate_parasitics -placement
repair_design_with_test_pins
puts "place: repair_design done after [elapsed]"
repair_timing -setup
puts "place: repair_timing done after [elapsed]"

# legalize, then mend the slews that legalization stretched and legalize again
detailed_placement
estimate_parasitics -placement
repair_design_with_test_pins
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 40 "$violations placement violations after legalization"
}

# check supplies and constraints on the final netlist
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# report
estimate_parasitics -placement
set instances 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr instances
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "place: %d instances, cells %.0f um2, utilization %.1f%%" \
  $instances $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
set paths [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  puts [format "place: slack %8.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > [file join $build_dir reports place_paths.rpt]

write_db [file join $build_dir 4_place.odb]
puts "place: done in [elapsed]"
