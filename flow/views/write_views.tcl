# Sarnen-ME hand-off views

set view $::env(VIEW)
set design_name sarnen_me
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_64x256}
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set out build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set out $::env(VIEWS_DIR)
}
file mkdir $out
if {$view ni {gds layout SS TT FF func shift}} {
  utl::error FLW 90 "unknown view session $view"
}

# Read one corner's standard cells ahead of the SRAMs, so the session works in ps and fF.
# Each timing model gets a session of its own, because with several corners loaded the
# fast view took the slow corner's clock-to-output delays. The constraint sessions write
# no model and load all three corners.
set corners [expr {$view in {SS TT FF} ? $view : "SS TT FF"}]
if {$view ne "gds"} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour {RVT LVT SLVT} {
      foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$version
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

read_db $flow_dir/7_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# GDS with fill, streamed as the finishing stage streams it
if {$view eq "gds"} {
  set work [file join $out gds_work]
  file mkdir $work

  source [file join [file dirname [info script]] .. scripts stream_gds.tcl]
  foreach blockage [$block getObstructions] {
    odb::dbObstruction_destroy $blockage
  }
  set def [file join $work $design_name.def]
  write_def $def
  set gds [file join $out $design_name.gds]
  stream_gds $design_name $def $gds $work [file join $out logs gds_stream.log] $macro_masters
  file delete -force $work
  puts "views: GDS streamed to $gds"
  exit
}

# netlists and abstract
if {$view eq "layout"} {

  # write the netlist with every instance and its supply pins, then the logic alone
  write_verilog -include_pwr_gnd $out/${design_name}_physical.v
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design_name.v
  puts "views: netlists written, [llength $physical] physical-only masters left out of $design_name.v"

  # write the outline, signal pins and M9 supply pins
  set lef $out/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set obstruction_start [string first "\n  OBS\n" $text]
  set macro_end [string first "\nEND $design_name\n" $text]
  if {$obstruction_start < 0 || $macro_end < $obstruction_start} {
    utl::error FLW 94 "no obstruction section found in $lef"
  }

  # Obstruct M1 to M8 over the whole block except where the keep-out's routing blockages
  # lie, so the chip can place its process monitor there and reach it on M1 to M5. M8
  # carries the block's own mesh, and M9 holds only the supply pins.
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    dict set covered $layer [list $outline]
  }
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    set layer [[$box getTechLayer] getName]
    if {![dict exists $covered $layer]} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set remaining {}
    foreach rect [dict get $covered $layer] {
      lassign $rect left bottom right top
      if {$x0 >= $right || $x1 <= $left || $y0 >= $top || $y1 <= $bottom} {
        lappend remaining $rect
        continue
      }
      if {$y1 < $top} {
        lappend remaining [list $left $y1 $right $top]
      }
      if {$y0 > $bottom} {
        lappend remaining [list $left $bottom $right $y0]
      }
      set low [expr {max($bottom, $y0)}]
      set high [expr {min($top, $y1)}]
      if {$x0 > $left} {
        lappend remaining [list $left $low $x0 $high]
      }
      if {$x1 < $right} {
        lappend remaining [list $x1 $low $right $high]
      }
    }
    dict set covered $layer $remaining
  }
  set obstructions "\n  OBS\n"
  dict for {layer rects} $covered {
    append obstructions "    LAYER $layer ;\n"
    foreach rect $rects {
      append obstructions "      RECT"
      foreach value $rect {
        append obstructions [format " %.3f" [expr {$value / double($dbu)}]]
      }
      append obstructions " ;\n"
    }
    puts "views: LEF obstruction on $layer, [llength $rects] rectangles"
  }
  append obstructions "  END"
  set text [string replace $text $obstruction_start $macro_end-1 $obstructions]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: abstract written to $lef"
  exit
}

# Resolve the constraints of one mode against the final tree with every corner's
# parasitics, so each port budget names a register near the mean clock arrival at all
# three corners.
if {$view in {func shift}} {
  foreach corner $corners {
    read_spef -corner $corner $out/${design_name}_$corner.spef
  }
  read_sdc flow/constraints/${design_name}_$view.sdc
  write_sdc -no_timestamp $out/${design_name}_$view.sdc
  puts "views: $view constraints written, resolved at [join $corners {, }]"
  exit
}

# extract parasitics
set corner $view
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${design_name}_$corner.spef
write_spef $spef
read_spef $spef

# Time the model from copies of the functional constraints without pin drivers, because
# write_timing_model adds the driver's delay to every arc.
foreach name {func shared} {
  set file [open flow/constraints/${design_name}_$name.sdc]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  regsub -all "flow/constraints/${design_name}_shared\\.sdc" $text $out/model_shared_$corner.sdc text
  set file [open $out/model_${name}_$corner.sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $out/model_func_$corner.sdc
file delete $out/model_func_$corner.sdc $out/model_shared_$corner.sdc

# Report the clock arrival at the registers, SRAMs left out. These constraints have no pin
# driver, so the figures count from an ideal edge at the pin and read about 25 ps below
# sign-off's at SS.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin arrivals} $pins {
    lappend times {*}[dict values $arrivals]
  }
  set earliest [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
  set latest [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  puts [format "views %s: %s arrival at %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $corner $clock [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
}

# Write the model, and give it the die's area in place of the cells' sum, which the tool
# writes without its semicolon.
set lib $out/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib
set file [open $lib]
set text [read $file]
close $file
set die [$block getDieArea]
set area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]]
if {![regsub -line {^(\s*)area : [0-9.]+\s*;?\s*$} $text "\\1area : $area ;" text]} {
  utl::error FLW 95 "no cell area found in $lib"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "views: timing model written to $lib, area $area um2"
