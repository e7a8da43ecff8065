# Metal-only fix

set stage_start [clock seconds]
set scripts [file dirname [info script]]

foreach name {FIX_BASE FIX_CHANGES FIX_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 120 "metal_fix: $name is not set"
  }
}
set fix_dir [file normalize $::env(FIX_DIR)]
file mkdir [file join $fix_dir logs]
set fix_log [open [file join $fix_dir 8_fix.log] w]

# Print a line of the stage and keep it in the stage's own log.
proc report_fix {text} {
  puts "metal_fix: $text"
  puts $::fix_log "metal_fix: $text"
  flush $::fix_log
}

# the filled database that finish.tcl wrote, with its keep-out obstructions
set design_input [file normalize $::env(FIX_BASE)]
set ::clock_tree_built 1
source [file join $scripts stage.tcl]
source [file join $scripts routed_stage.tcl]
set reports [file join $fix_dir reports]
file mkdir $reports
report_fix "base $design_input"
report_fix "changes [file normalize $::env(FIX_CHANGES)]"

# read the change list
set words_of {connect 4 disconnect 3 revision 2}
set changes {}
set file [open $::env(FIX_CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set command [lindex $words 0]
  if {![dict exists $words_of $command] || [llength $words] != [dict get $words_of $command]} {
    utl::error FLW 121 "line $number of the change list cannot be read: [string trim $line]"
  }
  lappend changes [list $number {*}$words]
}
close $file
if {[llength $changes] == 0} {
  utl::error FLW 122 "the change list holds no change"
}

# Index the instances by their names without escapes, as the change list writes them.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {name line} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 123 "line $line: no instance $name"
  }
  return [dict get $::instances $name]
}

proc find_pin {inst pin line} {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    utl::error FLW 126 "line $line: [$inst getName] is a [[$inst getMaster] getName], a filler or tap cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 124 "line $line: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 125 "line $line: [$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

# an output pin of an existing cell, given as instance/pin
proc find_driver {source line} {
  set cut [string last / $source]
  if {$cut < 1} {
    utl::error FLW 127 "line $line: the source $source is not an instance pin"
  }
  set name [string range $source 0 [expr {$cut - 1}]]
  if {![dict exists $::instances $name]} {
    utl::error FLW 128 "line $line: no driver instance $name, the change would need a new cell"
  }
  set iterm [find_pin [dict get $::instances $name] [string range $source [expr {$cut + 1}] end] $line]
  if {![$iterm isOutputSignal]} {
    utl::error FLW 129 "line $line: $source is not an output, the change would need a new cell"
  }
  return $iterm
}

# Move a pin to a net, or off its net with NULL, and note both nets as changed. Spares and
# revision straps carry dont_touch, which odb enforces on every connection, so it is
# lifted for the edit and set again.
set changed {}
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::changed [$net getName] $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# apply the changes in order
set new_nets 0
foreach change $changes {
  set arguments [lassign $change line command]
  switch $command {
    connect {
      lassign $arguments name pin source
      set iterm [find_pin [find_instance $name $line] $pin $line]
      set driver [find_driver $source $line]
      set net [$driver getNet]
      if {$net eq "NULL"} {
        while {[$block findNet metal_fix_net_[incr new_nets]] ne "NULL"} {}
        set net [odb::dbNet_create $block metal_fix_net_$new_nets]
        move_pin $driver $net
        report_fix "new net [$net getName] on $source"
      }
      if {[$iterm getNet] eq $net} {
        utl::error FLW 130 "line $line: $name/$pin is already on [$net getName]"
      }
      set old [$iterm getNet]
      move_pin $iterm $net
      report_fix [format "line %d: %s from %s to %s" $line [pin_name $iterm] \
        [expr {$old eq "NULL" ? "no net" : [$old getName]}] [$net getName]]
    }
    disconnect {
      lassign $arguments name pin
      set iterm [find_pin [find_instance $name $line] $pin $line]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        utl::error FLW 131 "line $line: $name/$pin is on no net"
      }
      move_pin $iterm NULL
      report_fix "line $line: [pin_name $iterm] off [$old getName]"
    }
    revision {
      set value [lindex $arguments 0]
      if {![string is wideinteger -strict $value] || $value < 0 || $value > 255} {
        utl::error FLW 132 "line $line: revision $value is not a value from 0 to 0xff"
      }
      for {set bit 0} {$bit < 8} {incr bit} {
        # find the strap and its partner of the other kind
        set straps [dict keys $instances "u_cfg_regs.g_revision\\\[$bit\\\].u_strap.*"]
        if {[llength $straps] != 1} {
          utl::error FLW 133 "line $line: [llength $straps] straps for revision bit $bit, 1 expected"
        }
        set strap [dict get $instances [lindex $straps 0]]
        set kind [[$strap getMaster] getType]
        if {$kind ni {CORE_TIEHIGH CORE_TIELOW}} {
          utl::error FLW 134 "line $line: strap [lindex $straps 0] is a [[$strap getMaster] getName], not a tie cell"
        }
        set other [expr {$kind eq "CORE_TIEHIGH" ? "tielo" : "tiehi"}]
        set name spare_revision_${bit}_$other
        if {![dict exists $instances $name]} {
          utl::error FLW 135 "line $line: no partner $name for revision bit $bit, the change would need a new cell"
        }
        set partner [dict get $instances $name]
        if {[[$partner getMaster] getType] eq $kind || [[$partner getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
          utl::error FLW 134 "line $line: partner $name is a [[$partner getMaster] getName]"
        }

        # The bit's net is on one tie output and the partner inverter's tie net on the
        # other. A flip swaps the two, so that both outputs stay on routed nets.
        set strap_pin [output_pin $strap]
        set partner_pin [output_pin $partner]
        set spare_net [$block findNet spare_revision_${bit}_tie]
        if {$spare_net eq "NULL" || [$strap_pin getNet] eq "NULL" || [$partner_pin getNet] eq "NULL"} {
          utl::error FLW 136 "line $line: revision bit $bit needs [pin_name $strap_pin] and [pin_name $partner_pin] on nets, one of them spare_revision_${bit}_tie"
        }
        if {[$strap_pin getNet] eq $spare_net} {
          lassign [list $partner_pin $strap_pin] from to
        } elseif {[$partner_pin getNet] eq $spare_net} {
          lassign [list $strap_pin $partner_pin] from to
        } else {
          utl::error FLW 136 "line $line: neither [pin_name $strap_pin] nor [pin_name $partner_pin] is on spare_revision_${bit}_tie"
        }
        set present [expr {[[[$from getInst] getMaster] getType] eq "CORE_TIEHIGH"}]
        set wanted [expr {($value >> $bit) & 1}]
        set net [$from getNet]
        if {$present == $wanted} {
          report_fix "line $line: revision bit $bit stays $present on [pin_name $from]"
          continue
        }
        move_pin $from NULL
        move_pin $to NULL
        move_pin $to $net
        move_pin $from $spare_net
        report_fix "line $line: revision bit $bit from $present to $wanted, [$net getName] from [pin_name $from] to [pin_name $to]"
      }
    }
  }
}

# Stop on a net with several drivers: output pins and the block's input ports.
dict for {name net} $changed {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  if {[llength $drivers] > 1} {
    utl::error FLW 137 "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[llength $drivers] == 0 && $pins > 0} {
    utl::warn FLW 138 "net $name has $pins pins and no driver"
  }
  report_fix "changed net $name, [llength [$net getITerms]] instance pins, [llength [$net getBTerms]] ports"
}
report_fix "[dict size $changed] changed nets"
puts "metal_fix: changes applied after [elapsed]"

# Hold every other net as special wiring, which the router reads as fixed metal. A regular
# net is rerouted around the changes even with FIXED wiring or dont_touch. The router
# destroys every regular wire before it writes its own, so each held wire is detached from
# its net for the route and attached again after it. It also stops on the route guides of
# a special net (DRT-0218), so those are kept aside and written back.
# Give the held shapes a shape type other than NONE, which the router would extend by
# half a width at each end.
set shape_type STRIPE
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set special NULL
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] $shape_type
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] $shape_type
        }
        incr held_shapes
      }
    }
    $wire detach
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire $special $guides]
}
report_fix "[llength $held] nets held, $held_shapes shapes as special wiring"

# Clear the changed nets' old wiring. A net left with one pin gets no wiring, and is held
# too, because the router stops on a pin that no guide reaches (DRT-0222).
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net setSpecial
    lappend held [list $net NULL NULL {}]
  }
}

# Route the changed nets, globally and then in detail.
source [file join $scripts routing_layers.tcl]
global_route -allow_congestion -verbose
puts "metal_fix: global route done after [elapsed]"
set drc_report [file join $reports metal_fix_drc.rpt]
file delete $drc_report
# Keep the base's pin access. Computed again by the router with the held nets special, it
# crashed OpenROAD in odb::dbITerm::setAccessPoint as the result was written.
detailed_route -output_drc $drc_report -no_pin_access -verbose 1
puts "metal_fix: detailed route done after [elapsed]"

# give the held nets their own wiring back
foreach entry $held {
  lassign $entry net wire special guides
  if {$special ne "NULL"} {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

# The router's report must be clean, with the held wiring in place.
set violations [router_violations $drc_report]
foreach violation [lrange $violations 0 19] {
  lassign $violation type sources
  report_fix "violation $type on [join $sources]"
}
report_fix "[llength $violations] violations in the router's report"
if {[llength $violations] > 0} {
  utl::error FLW 139 "the detailed router left [llength $violations] violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 140 "nets are left unrouted after the fix"
}
set antenna_report [file join $reports metal_fix_antennas.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
report_fix "$antenna_nets nets with antenna violations"
if {$antenna_nets > 0} {
  utl::error FLW 141 "$antenna_nets nets break the antenna rules, see $antenna_report"
}

# report each changed net's new wiring
dict for {name net} $changed {
  set length 0
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr vias
        } else {
          incr length [$shape getLength]
        }
      }
    }
  }
  report_fix [format "routed %s, %.2f um of wire, %d vias" $name [expr {$length / double($dbu)}] $vias]
}

# Write the database, netlist and DEF before extraction, which drops the router's patches.
global_connect
check_supplies
write_db [file join $fix_dir 8_fix.odb]
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $fix_dir 8_fix.v]

# stream out as finish.tcl does
source [file join $scripts stream_gds.tcl]
foreach blockage [$block getObstructions] {
  odb::dbObstruction_destroy $blockage
}
set def [file join $fix_dir 8_fix.def]
write_def $def
stream_gds $design_name $def [file join $fix_dir 8_fix.gds] $fix_dir \
  [file join $fix_dir logs metal_fix_stream.log] $macro_masters
puts "metal_fix: GDS written after [elapsed]"

# extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $fix_dir 8_fix.spef]
write_spef $spef
read_parasitics $spef
puts "metal_fix: extracted after [elapsed]"

# Timing of the result in functional mode. A change of function can leave an endpoint
# untimed, which is reported and left to the fix's own sign-off.
set_propagated_clock [all_clocks]
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]
foreach finding [split $findings "\n"] {
  if {$finding ne ""} {
    report_fix "check_setup: $finding"
  }
}
foreach corner [sta::scenes] {
  report_fix [format "%-5s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %7.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} \
  > [file join $reports metal_fix_paths.rpt]
report_fix "done in [elapsed]"
close $fix_log
