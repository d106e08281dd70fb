# turret_port floorplan: die and core from the netlist, rows, taps, routing layers
source flow/common/stage.tcl
load_stage build/port/synth.odb
read_constraints flow/port/func.sdc
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place
# The scan swap adds the difference between each flop and its SDFH twin.
set cell_area 0
set scan_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_area $area
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    incr scan_area [expr {[$twin getWidth] * [$twin getHeight] - $area}]
    set tap_flavour $flavour
  }
}

# core size
# The core is sized for 61.5% utilization once placement has added its
# repair buffers, taken as 4% of the scan netlist's area (placement has
# added 3.6% to 3.7% on the partition's builds). That keeps the current RTL
# at 200 rows, where 61% takes 201 and 60% 202. With more than 200 rows the
# top's die grows past its 82,000 um2 limit, and at 202 the partition's own
# die passes its 6,300 um2. The die is twice as wide as it is high, with a
# 0.81 um margin (3 rows, 15 sites) round the core.
set utilization 0.615
set growth 1.04
set target [expr {double($cell_area + $scan_area) * $growth / $utilization}]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set margin [expr {3 * $row_height}]
set rows 1
while 1 {
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {($die_width - 2 * $margin) / $site_width * $site_width}]
  if {double($core_width) * $rows * $row_height >= $target} break
  incr rows
}
set core_height [expr {$rows * $row_height}]
set um [expr {1.0 / $dbu}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
  -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
                   [expr {($margin + $core_width) * $um}] [expr {($margin + $core_height) * $um}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# taps
set tap TAPCELL_ASAP7_75t_$tap_flavour
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

# routing layers
# Signals use M2 to M6, the clock M4 to M6. M7 and above belong to the top.
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M6] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer M4] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer M6] getRoutingLevel]

write_db build/port/floorplan.odb
set report build/port/floorplan.rpt
set file [open $report w]
puts $file [format "synthesized area %.1f um2, scan swap adds %.1f um2" \
  [expr {$cell_area * $um * $um}] [expr {$scan_area * $um * $um}]]
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  [expr {$die_width * $um}] [expr {$die_height * $um}] \
  [expr {$core_width * $um}] [expr {$core_height * $um}] $rows]
close $file
report_stage $report
