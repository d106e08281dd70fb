# A trial of the partition's grid for its IR map: the routed partition with
# its supply shapes drawn again by the flow's grid commands (flow/port/grid.tcl),
# with the widths and the M5 pitch given. Signal routes, M6 blockages and
# the supply pins are removed first, since pdngen keeps its straps clear of
# them; the map reads the grid and the cells' places only. The database
# written is for the map, not for the flow.
#
# IR_TRIAL_DB      routed partition (input)
# IR_TRIAL_OUT     database written
# IR_TRIAL_M5_WIDTH, IR_TRIAL_M5_PITCH, IR_TRIAL_M6_WIDTH   in um
# IR_TRIAL_COLUMNS  cut columns of the M2-M5 stacks, 0 for as wide as the strap
source flow/common/stage.tcl
load_stage $::env(IR_TRIAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source flow/ir/strip_grid.tcl
strip_grid $block
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

source flow/port/grid.tcl
port_grid::draw $::env(IR_TRIAL_M5_WIDTH) $::env(IR_TRIAL_M5_PITCH) $::env(IR_TRIAL_M6_WIDTH) $::env(IR_TRIAL_COLUMNS)
puts "M3 shapes of the M2-M5 stacks (width um, count): [port_grid::m3_stack_widths]"

# A grid without M6 straps under the feed points stops the map ("feed point
# ... lies on no M6 wire"); the first trial, made with the supply pins left
# in place, stopped there.
write_db $::env(IR_TRIAL_OUT)
