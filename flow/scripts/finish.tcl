# Finishing

set stage_start [clock seconds]
set scripts [file dirname [info script]]

source [file join $scripts routed_stage.tcl]

# the final timing summary of one mode
proc report_final {step} {
  report_corners $step
  report_clock_skew -setup
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# Report the final database in the mode that SME_MODE names and stop. The main session
# starts one of these for scan shift, because setup.tcl reads one mode's constraints.
if {[info exists ::env(FINISH_REPORT)]} {
  set design_input 7_final.odb
  set ::clock_tree_built 1

  # Accept unconstrained endpoints in shift mode alone, and check the rest again. With
  # scan_en held at 1 every flop takes its scan input, so check_setup lists the functional
  # data inputs as untimed.
  if {[catch {source [file join $scripts setup.tcl]} message]} {
    if {$flow_mode ne "shift" || ![string match "*FLW-0002*" $message]} {
      error $message
    }
    utl::teeStringBegin
    set clean [check_setup -no_clock -multiple_clock -loops -generated_clocks]
    set findings [string trim [utl::teeStringEnd]]
    if {!$clean || $findings ne ""} {
      utl::error FLW 75 "check_setup in shift mode: $findings"
    }
    puts "finish shift: check_setup lists only unconstrained data inputs, as scan_en selects SI"
  }
  read_parasitics [file join $build_dir 7_final.spef]
  report_final "finish $flow_mode"
  exit
}

# the ECO stage's database
set design_input 6_eco.odb
set ::clock_tree_built 1
source [file join $scripts stage.tcl]
puts "finish: reading $design_input"

# Fill the rows with the kit's filler and decap cells, in each threshold flavour, since a
# gap beside an LVT cell takes an LVT filler.
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 70 "$violations placement violations after filling"
}
global_connect
check_supplies

# Write the database, netlist and DEF before extraction, which drops the router's patches.
write_db [file join $build_dir 7_final.odb]
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $build_dir 7_final.v]

# Stream out with KLayout. The database keeps the routing blockages that the DEF loses.
source [file join $scripts stream_gds.tcl]
foreach blockage [$block getObstructions] {
  odb::dbObstruction_destroy $blockage
}
set def [file join $build_dir 7_final.def]
write_def $def
stream_gds $design_name $def [file join $build_dir 7_final.gds] $build_dir \
  [file join $build_dir logs finish_stream.log] $macro_masters
puts "finish: GDS written after [elapsed]"

# extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 7_final.spef]
write_spef $spef
read_parasitics $spef
puts "finish: extracted after [elapsed]"

# final timing in functional mode
set_propagated_clock [all_clocks]
report_final "finish func"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > [file join $reports final_paths.rpt]

# report scan shift in a session of its own
set shift_log [file join $build_dir logs finish_shift.log]
if {[catch {exec env SME_MODE=shift FINISH_REPORT=1 openroad -threads [ord::thread_count] -exit [info script] \
    > $shift_log 2>@1} message]} {
  utl::error FLW 73 "the shift report failed, see $shift_log: $message"
}
foreach line [split [exec grep -E {^finish shift:} $shift_log] "\n"] {
  puts $line
}
puts "finish: done in [elapsed]"
