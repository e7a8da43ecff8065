# Detailed routing

set stage_start [clock seconds]
set design_input 5_grt.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage.tcl]

source [file join [file dirname [info script]] routing_layers.tcl]

# Start the detailed route only with no overflow and setup within 20 ps at global route,
# because it takes two hours and mends neither. GRT_ACCEPT=1 lets a judged database through.
set gate [open [file join $reports grt_gate.txt]]
lassign [read $gate] overflow setup_wns
close $gate
puts [format "route: global route left %d congested gcells and setup WNS %.1f ps" $overflow $setup_wns]
if {($overflow > 0 || $setup_wns < -20) && !([info exists ::env(GRT_ACCEPT)] && $::env(GRT_ACCEPT))} {
  utl::error FLW 62 "global route left $overflow congested gcells and setup WNS $setup_wns ps"
}

# detailed route
set drc_report [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_report \
  -drc_report_iter_step 10 -verbose 1
puts "route: detailed route done after [elapsed]"

# count the remaining violations
set violations [count_violations $drc_report]
puts "route: $violations DRC violations"
if {![design_is_routed -verbose]} {
  utl::error FLW 61 "nets are left unrouted"
}
check_antennas -report_file [file join $reports route_antennas_final.rpt]

write_db [file join $build_dir 6_route.odb]
puts "route: done in [elapsed]"
