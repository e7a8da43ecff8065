# Prologue of the stages from the power grid to finishing: read the stage's input database
# and constraints (setup.tcl), connect the supplies and give the stage the shared procedures,
# the block, its database units and the reports folder. A stage sets stage_start and
# design_input, and ::clock_tree_built once the tree is built, before it sources this file.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] stage_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $build_dir reports]
file mkdir $reports
