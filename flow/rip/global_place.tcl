# Global placement of the top's cells in the spine, channels and edge strips

set input_db $::env(RIP_BUILD)/2_4_scan.odb
source flow/rip/load.tcl
set block [ord::get_db_block]

# A fence keeps its cells inside and every other cell out, so each one
# leaves room in the spine for the buffers and logic between them.
proc fence {name cells left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach name $cells {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "%-12s %5d cells, %6.1f um2 in x %.1f-%.1f, y %.1f-%.1f um (%.0f%%)" [$region getName] \
    [llength [$group getInsts]] $area $left $right $bottom $top \
    [expr {100 * $area / (($right - $left) * ($top - $bottom))}]]
}

proc cell_area {cells} {
  set area 0.0
  foreach name $cells {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

set spine_left [ord::dbu_to_microns [[[$block findInst u_port0] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_port4] getBBox] xMin]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Crossbar output j: its mux in a 16 um strip on the spine's west edge
# (outputs 0-3) or east edge (4-7) at the row of port j mod 4, and its
# output registers in the south register strip, under the quarter of its
# column that holds its pins. The run from mux to register is then a
# register-to-register path, repeated in the spine, the channels and the
# strip, and the registers drive the pins directly. The registers take the
# strip's lower 5 um; its upper rows stay free for the repeaters of the
# runs along it and over the south row, which can't stand in a fence.
set strip 16.0
set registers [crossbar_registers]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
dict for {output cells} [crossbar_cones] {
  set row [[$block findInst u_port[expr {$output % 4}]] getBBox]
  if {$output < 4} {
    set left [expr {$spine_left + 1}]
  } else {
    set left [expr {$spine_right - 1 - $strip}]
  }
  set flops [dict get $registers $output]
  set mux {}
  foreach cell $cells {
    if {$cell ni $flops} { lappend mux $cell }
  }
  fence crossbar$output $mux $left [ord::dbu_to_microns [$row yMin]] [expr {$left + $strip}] \
    [ord::dbu_to_microns [$row yMax]]

  set column [[$block findInst u_port[expr {$output < 4 ? 0 : 4}]] getBBox]
  set width [expr {[ord::dbu_to_microns [$column xMax]] - [ord::dbu_to_microns [$column xMin]]}]
  set start [expr {[ord::dbu_to_microns [$column xMin]] + ($output % 4) * $width / 4}]
  fence output$output $flops $start $core_bottom [expr {$start + $width / 4}] [expr {$core_bottom + 5}]
}

# Allocator and credits at the middle of the spine, between the strips,
# facing the bid pins; register file, congestion, clocks and resets at
# its north end under their pins. Both are sized for 40% utilization.
set left [expr {$spine_left + $strip + 2}]
set right [expr {$spine_right - $strip - 2}]
set cells [unit_cone {u_alloc u_credit}]
set height [expr {[cell_area $cells] / (0.4 * ($right - $left))}]
set middle [expr {$die_top / 2}]
fence allocator $cells $left [expr {$middle - $height / 2}] $right [expr {$middle + $height / 2}]

set cells [unit_cone {u_axi_slave u_core_regs u_cong u_reset u_clkdiv}]
set height [expr {max(10.0, [cell_area $cells] / (0.4 * ($right - $left)))}]
fence north $cells $left [expr {$die_top - 2 - $height}] $right [expr {$die_top - 2}]

# Timing-driven placement without the routability mode. The mode's
# congestion estimate is a global route, and as in the global route stage
# the partitions are taken as cells while it runs (as blocks, the router
# merges each one's obstructions on a layer into one rectangle, which closes
# M6 over them, and every iteration read 59% of the die's tiles
# overflowed). Taken as cells, with the global route's resources
# (routing_resources), the estimate read 2.7% of the tiles overflowed at
# its first iteration and 2.5 to 2.7% at each of the next seven, whatever
# the inflation: the congestion that it sees does not move with the cells.
# The inflation of 27 to 37% that it left then kept the descent from
# reaching its overflow target: on the grid with M7 straps over the columns
# the placement diverged (GPL-0305) at the flow's 14 threads, where a trial
# at 6 threads had converged. Without the mode it converges at 14 threads
# (10.5% more area from timing-driven repair). The global route stage, with
# 30 congestion iterations, is the judge of congestion.
# The density target is 50%: at 60%, without the mode's inflation, the
# spine's cells packed so that the global route took the congestion buses
# from u_cong into the south partitions the long way, and the top read
# -147.1 ps setup at SS after the global route's repair (TNS -8.26 ns),
# where the placement read +15.1 ps on the worst of them. At 50%, on the
# same scan database and views, the global route had overflow 0 and read
# -48.1 ps after its repair (TNS -0.12 ns), at 7 threads in a scratch folder.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.50 -timing_driven

report_spine_cuts
write_db $rip_build/3_1_global_place.odb
