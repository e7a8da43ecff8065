# Routing

set stage_start [clock seconds]
set design_input 5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] supplies.tcl]

set reports [file join $build_dir reports]
file mkdir $reports

proc elapsed {} {
  return "[expr {[clock seconds] - $::stage_start}] s"
}

proc report_corners {step} {
  foreach corner [sta::scenes] {
    puts [format "%s: %-5s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %7.1f ps" $step $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

# Run global routing and count the congested gcells that it reports, since the router
# prints its overflow only in a table.
proc route_globally {report args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr overflow
      }
    }
    close $file
  }
  puts "route: global route leaves $overflow congested gcells after [elapsed]"
  return $overflow
}

source [file join [file dirname [info script]] routing_layers.tcl]

# global route
route_globally [file join $reports congestion.rpt]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "route global"

# Repair on global-route parasitics only where a corner misses, then reroute what moved.
set misses 0
foreach corner [sta::scenes] {
  if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
    incr misses
  }
}
# The ECO stage repairs the routed design on extracted wires. This repair took over 40
# minutes on the clock-gate enable paths, which it cannot shorten, so it runs only when
# ROUTE_REPAIR=1 asks for it.
set repair [expr {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR)}]
if {$misses && $repair} {
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
  estimate_parasitics -global_routing
  report_corners "route repaired"
  puts "route: repaired after [elapsed]"
}

# antennas
repair_antennas
check_antennas -report_file [file join $reports route_antennas.rpt]

# detailed route
set drc_report [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_report \
  -drc_report_iter_step 10 -verbose 1
puts "route: detailed route done after [elapsed]"

# count the remaining violations
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations DRC violations"
if {![design_is_routed -verbose]} {
  utl::error FLW 61 "nets are left unrouted"
}
check_antennas -report_file [file join $reports route_antennas_final.rpt]

write_db [file join $build_dir 6_route.odb]
puts "route: done in [elapsed]"
