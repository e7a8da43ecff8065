# Procedures of the stages that work on the routed design: the clock repeaters, the timing
# ECO and finishing. Each stage sets stage_start before it sources this file.

source [file join [file dirname [info script]] stage_procs.tcl]

# Read the extracted parasitics into every corner. Read once, the fast corner's hold
# came out a few picoseconds off.
proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# the violations that the detailed router's report lists, as pairs of their type and their
# sources (nets, instance pins, obstructions); the router writes the report even when it is
# clean, so a missing one stops the stage
proc router_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 90 "the detailed router wrote no report $report"
  }
  set violations {}
  set type ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line -> found]} {
      if {$type ne ""} {
        utl::error FLW 94 "violation $type in $report has no sources line"
      }
      set type $found
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
      lappend violations [list $type [split [string trim $sources]]]
      set type ""
    }
  }
  close $file
  if {$type ne ""} {
    utl::error FLW 94 "violation $type in $report has no sources line"
  }
  return $violations
}

# Stop unless every net is routed and every supply pin is on its net, then write the
# database.
proc write_routed {name code} {
  if {![design_is_routed -verbose]} {
    utl::error FLW $code "nets are left unrouted before $name"
  }
  global_connect
  check_supplies
  write_db [file join $::build_dir $name]
}
