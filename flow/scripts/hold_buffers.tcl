# Hold delay buffers

# Put delay buffers on the short path of each endpoint whose hold slack is under the margin,
# in rounds, wherever setup has room for them. repair_timing -hold stopped with RSZ-0064 at
# -36 ps after the tree, on scan inputs and window write data, and took half an hour. Each
# round takes up to four buffers a pin, at about 12 ps each at FF, and spends at most 20 ps
# of setup on each. The prepare and finish scripts run around the insertions of a round.
#
# The buffers go on the input pin of the short path that lies nearest the endpoint and has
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
proc insert_hold_buffers {margin setup_room rounds name {prepare {}} {finish {}} {port_extra 0}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Take the endpoints and the pins of their paths before any other timing query, which
    # leaves the found paths stale and crashed OpenROAD in getProperty.
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max [expr {$margin + $port_extra}]] {
      set wanted $margin
      # a port's pin is the only startpoint without an instance part in its name
      if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
        set wanted [expr {$margin + $port_extra}]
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

    # For each endpoint, take the nearest input with room for the buffers that it needs,
    # or else the input with room for the most.
    set fixes {}
    foreach {slack inputs} $ends {
      set need [expr {min(4, int(ceil(($margin - $slack) / 12.0)))}]
      set best {}
      set best_count 0
      foreach pin $inputs {
        set count [expr {min($need, int(floor(([get_property $pin slack_max] - $setup_room) / 20.0)) + 1)}]
        if {$count > $best_count} {
          set best $pin
          set best_count $count
        }
        if {$count >= $need} {
          break
        }
      }
      if {$best_count > 0} {
        set key [get_full_name $best]
        if {![dict exists $fixes $key] || [lindex [dict get $fixes $key] 1] < $best_count} {
          dict set fixes $key [list $best $best_count]
        }
      }
    }

    uplevel #0 $prepare
    set inserted 0
    dict for {key fix} $fixes {
      lassign $fix pin count
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name $name}]} {
          break
        }
        incr inserted
      }
    }
    uplevel #0 $finish
    incr total $inserted
    puts "hold: round $round, [expr {[llength $ends] / 2}] endpoints under $margin ps,\
      [dict size $fixes] pins, $inserted delay buffers"
    if {!$inserted} {
      break
    }
  }
  return $total
}
