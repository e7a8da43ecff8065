# Broken floorplan for the floorplan check

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# flip the Y odd-word macro so its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_ram\\\[1\\\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "break: [$inst getName] flipped to MY"
  }
}

# move one scan flop into the middle of the keep-out
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$core xMax] - 8000}] [expr {[$core yMin] + 8100}]
    puts "break: [$inst getName] moved into the keep-out"
    break
  }
}

# stretch the die to the north until it is only 1.45 times as wide as it is tall
set die [$block getDieArea]
set height [expr {round([$die dx] / 1.45)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts [format "break: die stretched to %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {$height / 1000.0}]]

# hang one clock gate behind another
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
lassign $gates outer inner
[$inner findITerm CLK] disconnect
[$inner findITerm CLK] connect [[$outer findITerm GCLK] getNet]
puts "break: [$inner getName] hung behind [$outer getName]"

write_db $::env(OUT)
puts "break: wrote $::env(OUT)"
