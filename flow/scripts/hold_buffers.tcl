# Hold delay buffers

# Put delay cells on the short path of each endpoint whose hold slack is under the margin,
# in rounds, wherever setup has room for them. repair_timing -hold stopped with RSZ-0064 at
# -36 ps after the tree, on scan inputs and window write data, and took half an hour.
#
# The cells go on the input pin of the short path that lies nearest the endpoint and has
# setup room for all of them, rather than always on the endpoint. Where a long and a short
# path end on one pin, that pin has no setup room, but the short path's own input to the
# last gate does: at f03, u_half_stage.u_sequencer.win_rd_row[6] had 29.8 ps of setup at
# its D pin and 761 ps at the gate input that its short path enters by.
#
# A path from an input port takes port_extra more margin. Its minimum input delay is 0 at
# the register nearest the clock's mean arrival, which the constraints pick when they are
# read, before any wire parasitics, while sign-off picks it on the extracted wires. On m07
# the two registers lay 4.9 ps apart at SS: scan_in[6] to u_half_stage.u_vertical.
# chroma_half_row[21]/SI read +4.2 ps of hold in the finishing stage and -0.7 ps at sign-off,
# and the ECO's VT swaps cannot slow its port buffer, which is already the slowest VT.

# Delay cells with their delay in ps at FF and at SS on a short net. The kit's HB cells
# are barred from synthesis and repair by the platform's dont-use list, and are freed for
# this step alone: one HB4xp67 does the work of almost three BUFx2 in 1.4 times the area.
# The figures are 0.7 times the Liberty's at 20 ps input slew and 1.5 fF, which is what a
# BUFx2 gave in place at r03.
set hold_cells {
  BUFx2_ASAP7_75t_R   12 21
  HB1xp67_ASAP7_75t_R 14 28
  HB2xp67_ASAP7_75t_R 20 38
  HB3xp67_ASAP7_75t_R 26 50
  HB4xp67_ASAP7_75t_R 32 62
}

# the fewest cells, smallest last, whose fast delays add up to the need
proc hold_cells_for {need} {
  set chosen {}
  while {$need > 0 && [llength $chosen] < 4} {
    set pick {}
    foreach {cell fast slow} $::hold_cells {
      set pick [list $cell $fast $slow]
      if {$fast >= $need} {
        break
      }
    }
    lappend chosen $pick
    set need [expr {$need - [lindex $pick 1]}]
  }
  return $chosen
}

# the slow delay of a list of chosen cells
proc hold_cells_delay {cells} {
  set delay 0
  foreach cell $cells {
    incr delay [lindex $cell 2]
  }
  return $delay
}

# An SRAM pin takes macro_extra more margin, because its hold moved furthest from global
# route to extraction on m08 (as far as -23.8 ps at FF, against -13.6 ps on scan inputs).
proc hold_macro_end {pin} {
  if {[catch {set iterm [sta::sta_to_db_pin $pin]}] || $iterm eq "NULL"} {
    return 0
  }
  return [[[$iterm getInst] getMaster] isBlock]
}

proc insert_hold_buffers {margin setup_room rounds name {prepare {}} {finish {}} {port_extra 0}
                          {macro_extra 0}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Take the endpoints and the pins of their paths before any other timing query, which
    # leaves the found paths stale and crashed OpenROAD in getProperty.
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max [expr {$margin + $port_extra + $macro_extra}]] {
      set wanted $margin
      # a port's pin is the only startpoint without an instance part in its name
      if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
        set wanted [expr {$wanted + $port_extra}]
      }
      if {[hold_macro_end [get_property $path endpoint]]} {
        set wanted [expr {$wanted + $macro_extra}]
      }
      if {[get_property $path slack] >= $wanted} {
        continue
      }
      # the startpoint, a clock pin or a port, takes no buffer
      set inputs {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
          set inputs [linsert $inputs 0 $pin]
        }
      }
      lappend ends [expr {[get_property $path slack] - ($wanted - $margin)}] $inputs
    }

    # For each endpoint, take the nearest input with setup room for the cells that it
    # needs, or else the input with the most room and the cells that fit there. The first
    # 20 ps come out of the room, as one BUFx2 at SS did before the delay cells.
    set fixes {}
    foreach {slack inputs} $ends {
      set cells [hold_cells_for [expr {$margin - $slack}]]
      set best {}
      set best_room -inf
      foreach pin $inputs {
        set room [expr {[get_property $pin slack_max] - $setup_room + 20.0}]
        if {$room >= [hold_cells_delay $cells]} {
          set best $pin
          set best_room $room
          break
        }
        if {$room > $best_room} {
          set best $pin
          set best_room $room
        }
      }
      while {[llength $cells] && [hold_cells_delay $cells] > $best_room} {
        set cells [lrange $cells 0 end-1]
      }
      if {![llength $cells]} {
        foreach {cell fast slow} $::hold_cells {
          if {$slow <= $best_room} {
            set cells [list [list $cell $fast $slow]]
          }
        }
      }
      if {[llength $cells]} {
        set key [get_full_name $best]
        if {![dict exists $fixes $key]
            || [hold_cells_delay [lindex [dict get $fixes $key] 1]] < [hold_cells_delay $cells]} {
          dict set fixes $key [list $best $cells]
        }
      }
    }

    uplevel #0 $prepare
    set inserted 0
    dict for {key fix} $fixes {
      lassign $fix pin cells
      foreach cell $cells {
        if {[catch {insert_buffer -buffer_cell [lindex $cell 0] -load_pins [list $pin] \
            -buffer_name $name}]} {
          break
        }
        incr inserted
      }
    }
    uplevel #0 $finish
    incr total $inserted
    puts "hold: round $round, [expr {[llength $ends] / 2}] endpoints under $margin ps,\
      [dict size $fixes] pins, $inserted delay cells"
    if {!$inserted} {
      break
    }
  }
  return $total
}
