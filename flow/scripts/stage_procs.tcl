# Procedures that every stage from placement to finishing shares. A stage sets stage_start
# before it sources this file.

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

# The entries of a router's report: congested gcells from the global router, violations
# from the detailed router. Each starts with "violation type:". The global router writes no
# report when nothing is congested, so a missing report counts none.
proc count_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}
