# Stream the block's DEF to GDS with KLayout, for the finishing stage and the GDS view.
# Drop the routing blockages from the database first, since the stream would draw them as
# shapes. The technology file names its LEFs from the DEF's folder (work), and the fakeram
# macros have no layout in the kit, so they stay empty cells. Stops on a warning in the
# stream: KLayout drops a via that it cannot resolve with a warning alone, every signal via
# when the technology file misses its LEFs, or a rotated via that write_def leaves out of VIAS.

proc stream_gds {design_name def gds work stream_log macro_masters} {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  set lefs [list [file join $platform lef asap7_tech_1x_201209.lef]]
  set layouts {}
  foreach vt {R L SL} {
    lappend lefs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    lappend layouts [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]
  }
  foreach macro $macro_masters {
    lappend lefs [file join $platform lef $macro.lef]
  }
  set lyt [file join $work klayout.lyt]
  exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $platform KLayout asap7.lyt] --output $lyt \
    --lef-files {*}$lefs --reference-dir $work
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  file delete $gds
  file mkdir [file dirname $stream_log]
  if {[catch {exec klayout -zz -rd design_name=$design_name -rd in_def=$def \
      -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$gds -rd tech_file=$lyt \
      -rd layer_map= -r [file join $::env(FLOW_HOME) util def2stream.py] > $stream_log 2>@1} message]} {
    utl::error FLW 71 "streaming failed, see $stream_log: $message"
  }
  if {![file exists $gds]} {
    utl::error FLW 72 "no GDS was written, see $stream_log"
  }
  set file [open $stream_log]
  set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {^Warning: (?!DEF UNITS)}]
  close $file
  if {[llength $warnings] > 0} {
    utl::error FLW 74 "[llength $warnings] warnings in $stream_log, the first: [lindex $warnings 0]"
  }
}
