# Timing ECO on the routed design

set stage_start [clock seconds]
set design_input 6_clock.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] routed_stage.tcl]
set spef [file join $build_dir 6_eco_input.spef]

# Extract in a session of its own and stop. Extraction rechains every routed wire and drops
# the router's patches, and a detailed route or a database written after it is broken.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  exit
}

# time the routed wires as extracted
if {[catch {exec env ECO_EXTRACT=1 openroad -threads [ord::thread_count] -exit [info script] \
    > [file join $build_dir logs eco_extract.log] 2>@1} message]} {
  utl::error FLW 81 "extraction failed, see logs/eco_extract.log: $message"
}
read_parasitics $spef
set_propagated_clock [all_clocks]
report_corners "eco before"
report_check_types -max_slew -max_capacitance -violators

# Change threshold voltages alone. The kit's VT variants of a cell share its outline and
# pin shapes and differ only in the implant layers, so the routed wires stay as they are,
# the extracted parasitics still hold, and the ECO needs neither legalization nor a route.
# e01 sized and buffered instead, and its detailed route of 3,711 touched nets ran the
# router over the whole die for 1 h 39 min and cost 21 ps of setup through legalization
# and rerouting. The swaps are made here rather than by repair_timing, which estimates each
# net it touches again from placement: on f03 it judged its swaps to reach +0.2 ps where
# the extracted wires read -14.9 ps.
set faster {R L L SL}
set slower {SL L L R}

proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

proc vt_of {master} {
  return [lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} $master] 1]
}

# the master of the other VT in the direction given, or NULL
proc vt_neighbour {master direction} {
  set vt [vt_of $master]
  if {$vt eq "" || ![dict exists $direction $vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster "[vt_base $master]_ASAP7_75t_[dict get $direction $vt]"]
}

# the driving pins of the worst paths of one kind, taken before any other timing query,
# which leaves the found paths stale and crashed OpenROAD in getProperty
proc path_drivers {delay margin count} {
  set drivers {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  return $drivers
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      if {[vt_of [$master getName]] eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Read the extracted parasitics again after a round of swaps. Right after 553 swaps on f03
# the incremental timing read -691.5 ps, where a new session on the same database and
# parasitics read +0.7 ps.
proc refresh_timing {} {
  read_parasitics $::spef
}

# Speed up the cells of each setup path under the margin by one VT step, in rounds, where
# hold keeps its guard, while the SLVT share stays under the cap.
proc speed_setup_paths {margin rounds hold_guard slvt_cap} {
  set total 0
  for {set round 0} {$round < $rounds && [sta::worst_slack -max] < $margin} {incr round} {
    set drivers [path_drivers max $margin 5000]
    set slvt_open [expr {[slvt_share] < $slvt_cap}]
    set swapped 0
    dict for {name pin} $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set target [vt_neighbour [[$inst getMaster] getName] $::faster]
      if {$target eq "NULL" || [get_property $pin slack_min] < $hold_guard
          || ([vt_of [$target getName]] eq "SL" && !$slvt_open)} {
        continue
      }
      $inst swapMaster $target
      incr swapped
    }
    refresh_timing
    incr total $swapped
    puts [format "setup: round %d, %d drivers on failing paths, %d sped up, WNS %.1f ps" \
      $round [dict size $drivers] $swapped [sta::worst_slack -max]]
    if {!$swapped} {
      break
    }
  }
  return $total
}

# Slow the cells of each short path by one VT step, in rounds, where setup keeps its room.
proc slow_hold_paths {margin setup_room rounds} {
  set total 0
  for {set round 0} {$round < $rounds && [sta::worst_slack -min] < $margin} {incr round} {
    set drivers [path_drivers min $margin 5000]
    set swapped 0
    dict for {name pin} $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set target [vt_neighbour [[$inst getMaster] getName] $::slower]
      if {$target eq "NULL" || [get_property $pin slack_max] < $setup_room} {
        continue
      }
      $inst swapMaster $target
      incr swapped
    }
    refresh_timing
    incr total $swapped
    puts [format "hold: round %d, %d drivers on short paths, %d slowed, WNS %.1f ps" \
      $round [dict size $drivers] $swapped [sta::worst_slack -min]]
    if {!$swapped} {
      break
    }
  }
  return $total
}

# Setup first, to a margin of 1 ps: on m07 the ECO stopped at 0 and sign-off read +0.03 ps,
# and sign-off times port paths from another register than the flow does (4.9 ps apart on
# m07, see hold_buffers.tcl). It keeps 5 ps of hold on every cell that it speeds up and
# SLVT under 22% against the limit of 25%. Then hold, keeping 15 ps of setup on every cell
# that it slows, which covers one VT step at SS. On f03 a room of 30 ps left the last short
# path at -1.8 ps, its gate having 29.8 ps of setup.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set sped [speed_setup_paths 1 8 5 0.22]
puts "eco: $sped cells sped up for setup after [elapsed]"
report_corners "eco setup"
set slowed [slow_hold_paths 2 15 4]
puts "eco: $slowed cells slowed for hold after [elapsed]"
report_corners "eco estimate"
report_check_types -max_slew -max_capacitance -violators
puts [format "eco: SLVT share %.2f %%" [expr {100 * [slvt_share]}]]

# Every change must be a VT swap.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]
      || [vt_base [[$inst getMaster] getName]] ne [vt_base [dict get $masters $name]]} {
    utl::error FLW 83 "the ECO changed $name beyond its VT"
  }
}

# The wires must be as the route left them.
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 82 "$violations placement violations after the ECO"
}

# The finishing stage extracts the result and reports its timing.
write_routed 6_eco.odb 80
puts "eco: done in [elapsed]"
