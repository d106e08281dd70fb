# turret_port power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source flow/common/stage.tcl
load_stage build/port/pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# grid (flow/port/grid.tcl)
# The M6 straps are 0.288 um wide, each starting just below a track of
# index 2 mod 3, so that a strap covers two of the top's free tracks within
# the wide-metal spacing. A 0.416 um strap covers three, which left 259 of
# 869 M6 tracks free, under the third that the top needs. The M5 pairs are
# 0.408 um wide, every 1.62 um. Against the full-load power of the repaired
# allocation and fed from the top's grid of 5.4 um M7 straps, the grid
# trial read 0.239% VDD and 0.354% VSS at the spine edge, within the 0.375%
# share; with 0.312 um pairs every 2.16 um it read 0.370% and 0.511% (runs
# record "Top level power grid"). The pairs cover about 55% of M5, where
# the routed partition used 16% of its M5 tracks.
source flow/port/grid.tcl
port_grid::draw $port_grid::m5_width $port_grid::m5_pitch $port_grid::m6_width $port_grid::stack_columns
puts "M3 shapes of the M2-M5 stacks (width um, count): [port_grid::m3_stack_widths]"
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]

# M6 strap extents
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}

# free M6 tracks for the top
# Every third M6 track (index 2 mod 3) gets a routing blockage of one wire's
# width, so the top can route its crossbar buses and congestion broadcast
# there. A track that a strap covers, or comes within the wide-metal spacing
# of, stays with the strap.
set half [expr {[$m6 getWidth] / 2}]
set reach [expr {$half + round(0.072 * $dbu)}]
set die_width [[$block getDieArea] xMax]
set free 0
set under_straps 0
for {set k 2} {$k < [llength $tracks]} {incr k 3} {
  set y [lindex $tracks $k]
  set covered 0
  foreach strap $straps {
    lassign $strap low high
    if {$y + $reach > $low && $y - $reach < $high} {
      set covered 1
    }
  }
  if {$covered} {
    incr under_straps
    continue
  }
  odb::dbObstruction_create $block $m6 0 [expr {$y - $half}] $die_width [expr {$y + $half}]
  incr free
}

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/port/pdn.odb
set file [open build/port/pdn.rpt w]
puts $file "M6 tracks [llength $tracks], strap shapes [llength $straps]"
puts $file [format "free for the top %d (%.1f%%), under straps %d" $free [expr {100.0 * $free / [llength $tracks]}] $under_straps]
close $file
