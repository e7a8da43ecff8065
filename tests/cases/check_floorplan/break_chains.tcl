# Broken scan chains for the floorplan check

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [llength [$master getMTerms]] == 4}]
}

# Follow a scan net through repeaters and return the pin on the net that leads on, with the
# scan flop or scan_out port that it reaches
proc follow {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
      return [list $pin $inst]
    }
    if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set reached [lindex [follow [[$inst findITerm Y] getNet]] 1]
      if {$reached ne "NULL"} {
        return [list $pin $reached]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list $port $port]
    }
  }
  return {NULL NULL}
}

proc chain_flops {chain} {
  set flops {}
  set reached [lindex [follow [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]] 1]
  while {$reached ne "NULL" && ![string match *dbBTerm* $reached] && [llength $flops] < 100000} {
    lappend flops $reached
    set reached [lindex [follow [[$reached findITerm QN] getNet]] 1]
  }
  return $flops
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# find a reset-delay flop, a scan flop where there is one
set moved NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [regexp {reset_delay|in_reset_p} [$inst getName]]
      && ($moved eq "NULL" || [string match SDFH* [$master getName]])} {
    set moved $inst
  }
}
if {$moved eq "NULL"} {
  puts "break: no reset-delay flop found"
  exit 1
}
set name [$moved getName]

# Take a scan flop out of its chain by moving the pin that its output fed onto the net of
# its own scan input. A plain flop is rebuilt as a scan flop, as the floorplan stage does.
if {[string match SDFH* [[$moved getMaster] getName]]} {
  set onward [lindex [follow [[$moved findITerm QN] getNet]] 0]
  if {$onward ne "NULL"} {
    set input [[$moved findITerm SI] getNet]
    $onward disconnect
    $onward connect $input
  }
  [$moved findITerm SI] disconnect
  puts "break: $name taken out of its chain"
} else {
  regexp {_(R|L|SL)$} [[$moved getMaster] getName] -> vt
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] ${name}_scan]
  lassign [$moved getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  foreach pin {D CLK QN} {
    set net [[$moved findITerm $pin] getNet]
    [$moved findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  odb::dbInst_destroy $moved
  $flop rename $name
  set moved $flop
  puts "break: $name rebuilt as SDFHx1_ASAP7_75t_$vt"
}

# Append it to a chain on its own clock, so that the chain end is the fault there
set clock [clock_port $moved]
set target -1
for {set chain 0} {$chain < 16 && $target < 0} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] && [clock_port [lindex $flops 0]] eq $clock} {
    set target $chain
    set last [lindex $flops end]
  }
}
if {$target < 0} {
  puts "break: no chain on $clock for $name"
  exit 1
}
set end_pin [lindex [follow [[$last findITerm QN] getNet]] 0]
$end_pin disconnect
[$moved findITerm SI] connect [[$last findITerm QN] getNet]
$end_pin connect [[$moved findITerm QN] getNet]
puts "break: $name appended to chain $target ($clock) after [$last getName]"

# Swap two flops of another chain that lie on different leaf clock nets, each in the middle
# of a run of three on its leaf, which splits both runs
set swapped 0
for {set chain 0} {$chain < 16 && !$swapped} {incr chain} {
  if {$chain == $target} {
    continue
  }
  set flops [chain_flops $chain]
  set leaves [lmap inst $flops {[$inst findITerm CLK] getNet}]
  set first -1
  for {set index 1} {$index < [llength $flops] - 1} {incr index} {
    set leaf [lindex $leaves $index]
    if {[lindex $leaves $index-1] ne $leaf || [lindex $leaves $index+1] ne $leaf} {
      continue
    }
    if {$first < 0} {
      set first $index
    } elseif {$leaf ne [lindex $leaves $first]} {
      set second $index
      set swapped 1
      break
    }
  }
  if {!$swapped} {
    continue
  }
  set x [lindex $flops $first]
  set y [lindex $flops $second]
  set x_input [[$x findITerm SI] getNet]
  set y_input [[$y findITerm SI] getNet]
  set x_onward [lindex [follow [[$x findITerm QN] getNet]] 0]
  set y_onward [lindex [follow [[$y findITerm QN] getNet]] 0]
  foreach pin [list [$x findITerm SI] [$y findITerm SI] $x_onward $y_onward] {
    $pin disconnect
  }
  [$x findITerm SI] connect $y_input
  [$y findITerm SI] connect $x_input
  $x_onward connect [[$y findITerm QN] getNet]
  $y_onward connect [[$x findITerm QN] getNet]
  puts "break: chain $chain, flops $first ([$x getName]) and $second ([$y getName]) swapped across\
    leaves [[lindex $leaves $first] getName] and [[lindex $leaves $second] getName]"
}
if {!$swapped} {
  puts "break: no chain with two runs of three flops on different leaves"
  exit 1
}

# remove the inverter spares within 30 um of one register in the middle of the core
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set register NULL
set nearest 1e12
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set register $inst
    }
  }
}
lassign [$register getLocation] register_x register_y
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_x*_inv1 [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) < 30 * $dbu} {
      $inst setDoNotTouch 0
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          [$pin getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "break: $removed inverter spares removed around [$register getName]"

# move the partner of revision bit 3 one row up, away from its strap
set partner [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_revision_3_tie*] 0]
set partner [$block findInst $partner]
lassign [$partner getLocation] x y
$partner setDoNotTouch 0
$partner setPlacementStatus PLACED
$partner setLocation $x [expr {$y + 2 * [[$partner getMaster] getHeight]}]
puts "break: [$partner getName] moved two rows up"

write_db $::env(OUT)
puts "break: wrote $::env(OUT)"
