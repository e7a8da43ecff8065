# Timing ECO on the routed design

set stage_start [clock seconds]
set design_input 6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] supplies.tcl]

set block [ord::get_db_block]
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

proc misses {} {
  set count 0
  foreach corner [sta::scenes] {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      incr count
    }
  }
  return $count
}

# Time the routed wires as extracted, in every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 6_eco_input.spef]
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_corners "eco before"

# write the routed database unchanged when every corner meets
if {![misses]} {
  puts "eco: nothing to repair"
  write_db [file join $build_dir 6_eco.odb]
  exit
}

# note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair inside an incremental global route. The routed database keeps no global routes,
# and repair stops with RSZ-0074 without them, so the nets are routed globally once more
# first. Only the new and resized cells may move in legalization, so that the routed
# neighbours keep their wires.
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -congestion_report_file [file join $reports congestion_eco_start.rpt]
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins were added, resized or moved, so that the
# router takes them up again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to reroute after [elapsed]"
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]

# route the touched nets
set drc_report [file join $reports eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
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
puts "eco: $violations DRC violations after [elapsed]"
if {![design_is_routed -verbose]} {
  utl::error FLW 80 "nets are left unrouted after the ECO"
}

# check the result on fresh extraction
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
report_corners "eco after"
global_connect
check_supplies

write_db [file join $build_dir 6_eco.odb]
puts "eco: done in [elapsed]"
