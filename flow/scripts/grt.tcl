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

# Order the scan chains by the built tree, so that neighbours in a chain share a leaf
# clock net and their hold paths take no skew. Stitched by placement, before the tree,
# about 10,000 of m08's Q-to-SI paths missed hold by up to 51 ps.
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains
detailed_placement
global_connect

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

# Repair setup with bounded passes, then mend hold with delay cells on the short paths.
source [file join [file dirname [info script]] hold_buffers.tcl]
repair_timing -setup -setup_margin 5 -skip_last_gasp -max_iterations 300
puts "grt: setup repaired after [elapsed]"
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_setup.rpt] -end_incremental
estimate_parasitics -global_routing
report_corners "grt setup"

# Size again until the repair converges, with the scan flop free to change its threshold
# voltage. The bounded pass above stopped at -52.4 ps on m08, and every register there was
# SDFHx1 LVT, barred from sizing by the dont-use list, while its SLVT twin of the same
# outline is 15 to 17 ps faster from clock to output at SS. On h02 this pass took setup from
# -36.5 to -13.5 ps. The flops are barred again before the hold cells go in, so that no
# later pass speeds up a launch that the hold cells were sized for.
set scan_flops [get_lib_cells {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}]
unset_dont_use $scan_flops
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_iterations 300
set_dont_use $scan_flops
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_converged.rpt] -end_incremental
estimate_parasitics -global_routing
report_corners "grt converged"
puts "grt: setup converged after [elapsed]"

# Mend hold to a margin of 10 ps, 20 ps on SRAM pins and on paths from input ports. From
# global route to extraction, m08 moved hold at FF by -6.9 ps at the first percentile of
# scan inputs (-13.6 at worst), -5.6 ps of data pins, -9.0 ps of port paths and -19.5 ps
# of SRAM pins (-23.8 at worst), and the ECO's VT swaps mend the few that fall further.

# Each buffer inserted on global-route parasitics routes its nets again at once, which took
# over 25 minutes for the first hundreds. The buffers of a round therefore go in on the
# placement estimate, and the round ends with one incremental route.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set hold_buffers [insert_hold_buffers 10 40 6 route_hold_delay \
  {global_route -start_incremental; estimate_parasitics -placement} \
  {detailed_placement; route_globally [file join $reports congestion_hold.rpt] -end_incremental
   estimate_parasitics -global_routing} 10 10]
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
puts "grt: $hold_buffers hold cells after [elapsed]"
report_corners "grt hold"

# Size for setup again, since at r03 the legalized hold buffers took setup from -39.9 to
# -56.4 ps, in up to three passes while a pass still gains 2 ps. Each bounded pass gained
# about 20 ps on h02. The passes keep every buffer, so that they take no hold cell out.
for {set pass 0} {$pass < 3} {incr pass} {
  set before [sta::worst_slack -max]
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -max_iterations 200
  global_route -start_incremental
  detailed_placement
  route_globally [file join $reports congestion_sized.rpt] -end_incremental
  estimate_parasitics -global_routing
  set after [sta::worst_slack -max]
  puts [format "grt: sizing pass %d, setup WNS %.1f to %.1f ps after %s" $pass $before $after [elapsed]]
  if {$after >= 0 || $after - $before < 2} {
    break
  }
}
report_corners "grt sized"

# Mend slews again. The bounded setup repair's gate clones and the sizing passes' larger
# loads grow nets that the first repair left within its margin: on m09 they took net36560
# (49 loads over two clusters 20 um apart) to 294.6 ps at FF on the global routes, over the
# margin's 272 ps, and extraction read 328 ps against the limit of 320. A repair placed
# before the sizing passes found the net at 272 ps or less, and the passes took it to
# 305.7 ps. A last bounded pass mends any setup that the new buffers cost.
unset_case_analysis $test_pins
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis [expr {$flow_mode eq "shift"}] $test_pins
global_route -start_incremental
detailed_placement
route_globally [file join $reports congestion_final_slew.rpt] -end_incremental
estimate_parasitics -global_routing
report_corners "grt slews again"
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -max_iterations 200
  global_route -start_incremental
  detailed_placement
  route_globally [file join $reports congestion_final_sized.rpt] -end_incremental
  estimate_parasitics -global_routing
}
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
