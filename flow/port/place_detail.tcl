# turret_port electrical repair, detailed placement and setup repair at SS
source flow/common/stage.tcl
load_stage build/port/place_global.odb
read_constraints flow/port/func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# electrical repair
# repair_design leaves nets under case analysis alone, so the test controls
# are freed while it runs and the scan enable gets its buffer tree. They are
# held again before setup repair, since they are static in both modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 15
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 68
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

write_db build/port/placed.odb
set file [open build/port/placed.rpt w]
close $file
report_stage build/port/placed.rpt
