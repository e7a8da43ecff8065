# Register and macro clock pins far from the buffer that drives them
#
# A clock pin at the end of a long wire gets the slew of the wire, whatever drives it. The
# tree stage and the clock repeater stage both look for such pins with this procedure.
# Buffers, inverters, clock gates and delay cells are left out: they are the tree itself,
# and the SRAM gates hang far from their taps on purpose, to set the macros' lead.

proc clock_reach_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each entry: clock pin, its net, the net's driver, the Manhattan distance in um, and the
# point halfway between pin and driver in um.
proc far_clock_pins {reach} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {![$pin isInputSignal] || [regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [clock_reach_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
      if {$distance > $reach} {
        lappend far [list $pin $net $driver $distance \
          [clock_reach_microns [expr {($pin_x + $driver_x) / 2}]] \
          [clock_reach_microns [expr {($pin_y + $driver_y) / 2}]]]
      }
    }
  }
  return $far
}
