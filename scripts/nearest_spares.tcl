# Nearest spares

if {![info exists ::env(ODB)] || ![info exists ::env(NEAR)]} {
  puts "nearest_spares: set ODB to a database and NEAR to an instance name"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the instance, its name written without escapes
set target NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(NEAR)} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  puts "nearest_spares: no instance $::env(NEAR)"
  exit 1
}
lassign [$target getLocation] x y

# list the three nearest unused spares of each kind, a spare being unused while every
# input is on its island's tie net
set found {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_x\d+y\d+_(\w+)$} [$inst getName] -> kind] || $kind eq "tielo"} {
    continue
  }
  set unused 1
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK SE SI}
        && ([$pin getNet] eq "NULL" || ![string match spare_*_tie [[$pin getNet] getName]])} {
      set unused 0
    }
  }
  if {!$unused} {
    continue
  }
  lassign [$inst getLocation] sx sy
  dict lappend found $kind [list [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}] [$inst getName]]
}
puts [format "nearest_spares: %s at %.2f %.2f um" $::env(NEAR) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
foreach kind [lsort [dict keys $found]] {
  foreach entry [lrange [lsort -real -index 0 [dict get $found $kind]] 0 2] {
    puts [format "nearest_spares: %-6s %-28s %6.1f um" $kind [lindex $entry 1] [lindex $entry 0]]
  }
}
