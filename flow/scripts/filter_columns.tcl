# Filter column placement guide

namespace eval filter_columns {
  variable tap_pattern {^u_half_stage\.u_vertical\.luma_diagonal\\\[\d\\\]\.tap\\\[}

  # The columns' tap registers, and every cell whose signal inputs all come from them or
  # from a tie cell, found forward from the registers.
  proc members {block} {
    variable tap_pattern
    set group [dict create]
    set queue {}
    foreach inst [$block getInsts] {
      if {[regexp $tap_pattern [$inst getName]]} {
        dict set group $inst 1
        lappend queue $inst
      }
    }
    set taps [dict size $group]
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach load [$net getITerms] {
            set cand [$load getInst]
            if {[dict exists $group $cand] || [[$cand getMaster] isBlock]} continue
            if {[$cand isFixed] || [[$cand getMaster] isSequential]} continue
            if {[inputs_from_group $cand $group]} {
              dict set group $cand 1
              lappend next $cand
            }
          }
        }
      }
      set queue $next
    }
    return [list $taps [dict keys $group]]
  }

  proc inputs_from_group {inst group} {
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { return 0 }
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst]; break }
      }
      if {$driver eq ""} { return 0 }
      if {![dict exists $group $driver] && ![string match TIE* [[$driver getMaster] getName]]} { return 0 }
      incr inputs
    }
    return [expr {$inputs > 0}]
  }

  proc centroid {insts} {
    set sx 0.0; set sy 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
}

namespace eval filter_columns {
  # A square of the given area in um2, centred at (x, y) in um inside the core, and moved
  # up clear of macros and placement blockages, which global placement counts against a
  # region (GPL-0305).
  proc clear_box {block x y area} {
    set dbu [$block getDbUnitsPerMicron]
    set side [expr {sqrt($area)}]
    set core [$block getCoreArea]
    set obstacles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
    set x0 [expr {max([$core xMin] / double($dbu), min($x - $side / 2, [$core xMax] / double($dbu) - $side))}]
    set y0 [expr {max([$core yMin] / double($dbu), min($y - $side / 2, [$core yMax] / double($dbu) - $side))}]
    while {1} {
      set hit 0
      foreach box $obstacles {
        if {$x0 * $dbu < [$box xMax] && ($x0 + $side) * $dbu > [$box xMin] &&
            $y0 * $dbu < [$box yMax] && ($y0 + $side) * $dbu > [$box yMin]} {
          set hit 1
          set y0 [expr {[$box yMax] / double($dbu) + 0.5}]
        }
      }
      if {!$hit} break
      if {($y0 + $side) * $dbu > [$core yMax]} { utl::error FLW 120 "no room clear of macros for the filter column region" }
    }
    return [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
  }

  proc registers_centroid {block pattern} {
    set list {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} { lappend list $inst }
    }
    return [centroid $list]
  }

  proc spread {block} {
    set dbu [$block getDbUnitsPerMicron]
    foreach column {0 1 2 3 4} {
      set xs {}; set ys {}
      foreach inst [$block getInsts] {
        if {[regexp "^u_half_stage\\.u_vertical\\.luma_diagonal\\\\\\\[$column\\\\\\\]\\.tap" [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs [expr {$x / double($dbu)}]; lappend ys [expr {$y / double($dbu)}]
        }
      }
      puts [format "filter columns: column %d, %d registers, x %.1f to %.1f, y %.1f to %.1f um" $column [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }

  # Hold the group in a region for one global placement without pins, then remove it. The
  # installed placer treats every region type as a fence, so a region kept for the whole
  # flow pushes other logic out of the columns' area. The region is the group's area times 1.2 (m10's growth to global route) over the stage
  # density, centred on the group after the first global placement (centre group) or
  # midway between the horizontal filters' and the tile's registers (centre midway).
  proc guide {block density centre} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [members $block] taps insts
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {$centre eq "group"} {
      lassign [centroid $insts] x y
    } else {
      lassign [registers_centroid $block {^u_half_stage\.u_horizontal\.}] x1 y1
      lassign [registers_centroid $block {^u_half_stage\.u_tile\.}] x2 y2
      set x [expr {($x1 + $x2) / 2}]; set y [expr {($y1 + $y2) / 2}]
    }
    set box [clear_box $block [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$area * 1.2 / $density}]]
    lassign $box x0 y0 x1 y1
    puts [format "filter columns: %d taps, %d cells, %.1f um2, region (%.1f, %.1f) to (%.1f, %.1f) um" \
      $taps [llength $insts] $area $x0 $y0 $x1 $y1]
    set region [odb::dbRegion_create $block filter_columns]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region filter_columns]
    foreach inst $insts { $group addInst $inst }
    global_placement -skip_io -density $density
    spread $block
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
