# Global route on M2 to M7, then repair at SS and FF on its parasitics

set input_db $::env(RIP_BUILD)/4_3_shift_hold.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/rip/load.tcl
set block [ord::get_db_block]
set reports $rip_build/reports
set report $reports/groute.rpt

# M8 and M9 carry only the bump mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# routing resources (routing_resources in flow/rip/load.tcl)
routing_resources

# The router's own limit stops a run that does not converge. With
# -allow_congestion it still writes its report, and the overflow that it
# prints stops the stage below.
# The global router merges a block's obstructions on each layer into one
# rectangle, which closes M6 over the partitions, so the crossbar buses
# went down the spine and along the 5 um south strip (27,010 overflow).
# During the route the partition is taken as an ordinary cell, whose
# obstructions the router reads one by one. The detailed router reads the
# same shapes either way.
pin_access
set partition [[ord::get_db] findMaster turret_port]
$partition setType CORE
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt
set log [utl::teeStringEnd]
$partition setType BLOCK
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow] && $overflow > 0} {
  write_db $rip_build/5_1_groute_congested.odb
  error "global route left an overflow of $overflow (see $reports/groute_congestion.rpt)"
}
if {![info exists overflow]} {
  error "no overflow total in the global router's report"
}

estimate_parasitics -global_routing
set file [open $report w]
puts $file "turret_rip global route, global-route parasitics"
puts $file "overflow $overflow"
puts $file [timing_summary "before repair"]
close $file

# repair
# The scan flops may be sized from here on, so that the registers at the
# ends of the long runs (grants, crossbar outputs) can take a stronger
# drive.
unset_dont_use [get_lib_cells SDFH*]

# The test controls are constant in func, so electrical repair leaves
# their nets alone, and scan_en reached 3,061 pins from one buffer (a
# 43 ns slew). Their case analysis is lifted while they are buffered.
# As in the partition, a slew margin keeps nets off the limit that
# extraction reads a little worse than the global route.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup is repaired 20 ps above the limit, for the difference between
# the global route's estimate and extraction.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15
$partition setType CORE
global_route -start_incremental
$partition setType BLOCK
join_fences
detailed_placement
$partition setType CORE
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
$partition setType BLOCK
check_placement -verbose
estimate_parasitics -global_routing

global_connect
check_supplies
check_constrained

set file [open $report a]
puts $file [timing_summary "after repair"]
puts $file [cell_figures]
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $rip_build/5_1_groute.odb
