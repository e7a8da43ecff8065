# Worst setup paths of a database

set design_input $::env(ODB)
set count 10
if {[info exists ::env(COUNT)]} {
  set count $::env(COUNT)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow scripts setup.tcl]
set_propagated_clock [all_clocks]

# time on a fresh global route, as the global-route stage does
source [file join [file dirname [info script]] .. flow scripts routing_layers.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns

# list the worst endpoints with their start points
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts [format "worst: %8.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
