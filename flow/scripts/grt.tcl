# Global routing

set stage_start [clock seconds]
set design_input 5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage.tcl]

# Run global routing and count the congested gcells that it reports, since the router
# prints its overflow only in a table.
proc route_globally {report args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args
  set overflow [count_violations $report]
  puts "grt: global route leaves $overflow congested gcells after [elapsed]"
  set ::overflow $overflow
  return $overflow
}

source [file join [file dirname [info script]] routing_layers.tcl]

# global route
route_globally [file join $reports congestion.rpt]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "grt global"

# Mend slews on the global routes, with scan_en and test_mode released so that their trees
# count, and legalize what moved.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis [expr {$flow_mode eq "shift"}] $test_pins
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_slew.rpt] -end_incremental
estimate_parasitics -global_routing
report_corners "grt slews"
puts "grt: slews repaired after [elapsed]"

# Repair setup with bounded passes, then mend hold with delay buffers on the short paths.
# The margin of 15 ps covers what extraction takes from hold: from global route to the
# routed design, r03 lost 10.1 ps at SS (+11.1 to +1.0 ps) and gained 4.9 ps at FF.
source [file join [file dirname [info script]] hold_buffers.tcl]
repair_timing -setup -setup_margin 5 -skip_last_gasp -max_iterations 300
puts "grt: setup repaired after [elapsed]"
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_setup.rpt] -end_incremental
estimate_parasitics -global_routing

# Each buffer inserted on global-route parasitics routes its nets again at once, which took
# over 25 minutes for the first hundreds. The buffers of a round therefore go in on the
# placement estimate, and the round ends with one incremental route.
set hold_buffers [insert_hold_buffers 15 40 6 route_hold_delay \
  {global_route -start_incremental; estimate_parasitics -placement} \
  {detailed_placement; route_globally [file join $reports congestion_hold.rpt] -end_incremental
   estimate_parasitics -global_routing} 10]
puts "grt: $hold_buffers hold buffers after [elapsed]"
report_corners "grt hold"

# Size for setup once more, since at r03 the legalized hold buffers took setup from -39.9
# to -56.4 ps. Sizing keeps the hold buffers, and the margin of 15 ps above covers what a
# faster cell on a short path takes from hold.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_last_gasp \
  -max_iterations 200
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_sized.rpt] -end_incremental
estimate_parasitics -global_routing
puts "grt: sized again after [elapsed]"
report_corners "grt repaired"
report_check_types -max_slew -max_capacitance -violators
puts "grt: repaired after [elapsed]"

# antennas
repair_antennas
check_antennas -report_file [file join $reports grt_antennas.rpt]

# Note the overflow and setup for the detailed-route stage, which refuses a database that
# global route leaves congested or far from met.
set setup_wns [sta::worst_slack -max]
puts [format "grt: %d congested gcells, setup WNS %.1f ps" $overflow $setup_wns]
set gate [open [file join $reports grt_gate.txt] w]
puts $gate "$overflow $setup_wns"
close $gate

write_db [file join $build_dir 5_grt.odb]
puts "grt: done in [elapsed]"
