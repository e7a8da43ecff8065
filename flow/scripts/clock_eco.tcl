# Clock repeaters on the routed design
#
# A register whose clock pin lies far from the buffer that drives its leaf net gets its
# clock over a long wire, and the wire's resistance sets the slew at the pin. On m01 the
# latency levelling left u_cfg_regs.status[1] 95.6 um from its driver, the rest of its leaf
# net within 8 um, and its clock slew at TT read 78.8 ps against the limit of 60. A driver
# two sizes larger or one VT faster took under 3 ps off, because the wire sets it.
#
# Each register or macro clock pin farther than the reach below from its driver gets a
# buffer of its own halfway along the way, so that each half carries about a quarter of the
# wire's delay. The new buffer is the tree's buffer, and it is legalized with every other
# cell locked. Only the nets that changed lose their wires and are routed globally again,
# but the detailed router then passes over the whole die, about 30 minutes a pass at twelve
# threads on m01's database, so it stops after two passes (see below).

set stage_start [clock seconds]
set design_input 6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] routed_stage.tcl]

source [file join [file dirname [info script]] clock_reach.tcl]
proc microns {value} {
  return [clock_reach_microns $value]
}

set reach 80.0
set tree_buffer BUFx12f_ASAP7_75t_L
set far [far_clock_pins $reach]
puts "clock_eco: [llength $far] register clock pins farther than $reach um from their drivers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set touched {}
set buffers {}
foreach entry $far {
  lassign $entry pin net driver distance x y
  set sta_pin [sta::find_pin [$pin getName]]
  insert_buffer -buffer_cell $tree_buffer -load_pins [list $sta_pin] -location [list $x $y] \
    -buffer_name clock_reach
  set buffer_net [$pin getNet]
  set buffer [[$buffer_net getFirstOutput] getInst]
  puts [format "clock_eco: %s %.1f um from %s on %s, %s at (%.1f, %.1f) um" [$pin getName] \
    $distance [[$driver getInst] getName] [$net getName] [$buffer getName] $x $y]
  dict set touched [$net getName] $net
  dict set touched [$buffer_net getName] $buffer_net
  lappend buffers [$buffer getName]
}

# Legalize the new buffers alone.
if {[llength $far]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_reach* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match clock_reach* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts [format "clock_eco: %s legalized at (%.1f, %.1f) um" [$inst getName] [microns $x] [microns $y]]
    }
  }
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 91 "$violations placement violations after the clock repeaters"
}
estimate_parasitics -placement
foreach entry $far {
  set name [[lindex $entry 0] getName]
  puts [format "clock_eco: %s slew at the slow corner on placement estimates %.1f ps" $name \
    [get_property [sta::find_pin $name] slew_max]]
}

# Route the touched nets again, globally and then in detail.
if {[dict size $touched]} {
  source [file join [file dirname [info script]] routing_layers.tcl]
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "clock_eco: [dict size $touched] nets routed globally after [elapsed]"
  set drc_report [file join $reports clock_eco_drc.rpt]
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1
  puts "clock_eco: detailed route done after [elapsed]"

  # Judge the violations on the touched nets and the new buffers alone. The router's passes
  # over the whole die also list spacing violations in wires that this stage leaves as they
  # are: on m01's database 477 after the first pass and 445 after the second, which left all
  # 393 M2 and 48 M1 metal spacing violations of the first, where sign-off's drc on the
  # same wires found no class beyond a stock block's. Those are counted here and left
  # to sign-off's drc on the GDS. The router numbers its passes from 0 and runs through the
  # one that -droute_end_iter names. Two passes mend the shorts that the first one leaves;
  # a third stopped with DRT-1231 on the scan input of an untouched register, whose pin had
  # no access point, since the router computes access for the pins near the changes alone.
  set own 0
  set others {}
  foreach violation [router_violations $drc_report] {
    lassign $violation type sources
    set mine 0
    foreach source $sources {
      # the router prefixes each source with its kind, as in net:NAME or iterm:INST/PIN
      regsub {^[a-z]+:} $source {} source
      if {[dict exists $touched $source] || [lsearch -exact $buffers [lindex [split $source /] 0]] >= 0} {
        set mine 1
      }
    }
    if {$mine} {
      puts "clock_eco: $type on [join $sources]"
      incr own
    } else {
      dict incr others $type
    }
  }
  dict for {type count} $others {
    puts "clock_eco: $count $type violations in untouched wires, left to sign-off's drc"
  }
  puts "clock_eco: $own DRC violations on the touched nets and the new buffers"
  if {$own > 0} {
    utl::error FLW 92 "$own DRC violations on the touched nets or the clock repeaters"
  }
}
write_routed 6_clock.odb 93
puts "clock_eco: done in [elapsed]"
