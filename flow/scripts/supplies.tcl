# Supply connection check

# Connect the supply pins of dont_touch cells (the revision straps and the spares), which
# global_connect passes over and odb refuses to connect until dont_touch is lifted
proc connect_kept_supplies {} {
  set block [ord::get_db_block]
  set connected 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        $pin connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        incr connected
      }
    }
    $inst setDoNotTouch 1
  }
  return $connected
}

# Stop on any instance with a supply pin off VDD or VSS, and on supply ports without M9 pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 10} {
          puts "supplies: [$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 30 "$open supply pins are unconnected"
  }
  foreach name {VDD VSS} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 31 "the block has no $name port"
    }
    set layers {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne "M9"} {
      utl::error FLW 32 "$name has pins on [dict keys $layers], not on M9 alone"
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS pins on M9"
}
