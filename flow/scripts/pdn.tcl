# Power grid

set stage_start [clock seconds]
set design_input 2_floorplan.odb
source [file join [file dirname [info script]] stage.tcl]

# connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "pdn: [connect_kept_supplies] supply pins of dont_touch cells connected"
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6 at the kit's pitch, and the M8 and M9
# mesh whose M9 straps are the block's supply pins. The M5 pitch stays below the window
# macro width, so every macro gets straps across its M4 supply stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh joins the M5 straps by stacks through M6 and M7, and M7 carries no power. A
# stack under an M8 strap that crosses an M6 strap of the other net is obstructed, so each
# M8 strap is centred in a gap between M6 pairs (offsets count to the centre, VSS first).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Widen the cut pitch of the stacks and of the M8 to M9 arrays. The kit's default arrays
# place V6 cuts 34 nm apart, against the 45 nm that the rule deck wants, and their V8
# arrays fail the GDS wire check.
# Split each stack into single-cut stacks 0.117 um apart on M6 and M7. As one array under
# the 1.6 um M8 strap, its M6 pad stood 1.536 um tall against the 0.64 um limit, and its
# end V7 cuts had no M7 around them. Split, every M6 and M7 pad is short, the pads keep
# 40 nm apart, and each crossing still gets 13 cuts on every via layer.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.117 M7 0.117}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, joining the M4 supply stripes of each macro to the M5 straps above it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# report straps and stacks
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set counts [dict create M5 0 M8 0 M9 0 stacks 0]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M7"} {
          dict incr counts stacks
        }
      } elseif {[dict exists $counts [[$box getTechLayer] getName]]} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts "pdn: $name straps M5 [dict get $counts M5], M8 [dict get $counts M8],\
    M9 [dict get $counts M9], M7 to M8 vias [dict get $counts stacks]"
}

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [file join $build_dir 3_pdn.odb]
puts "pdn: done in [expr {[clock seconds] - $stage_start}] s"
