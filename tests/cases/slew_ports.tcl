# Database of the small slew case (tests/cases/slew_ports.v), placed by
# hand, with SS and FF views and loads that put its ports over a 30 ps limit.
# Sourced from the repository root after flow/common/stage.tcl.
suppress_message STA 1212
suppress_message STA 1111
read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $::kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
define_corners SS FF
foreach corner {SS FF} {
  read_kit_liberty $corner $corner
}
read_verilog tests/cases/slew_ports.v
link_design slew_ports
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
source $::kit_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set x 2.5
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 2.7]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 5.0}]
}
source $::kit_dir/setRC.tcl
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports {y z}]
set_input_transition 200 [get_ports a]
set_load 10 [get_ports {y z}]
set_max_transition 30 [current_design]
