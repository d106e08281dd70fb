# Functional mode for the top's timing views: the AXI4-Lite pins on clk (times in ps, capacitance in fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# AXI registers and their reference
# write_timing_model gives arcs only against clocks defined on ports, so
# axi_clk stands here just long enough to name its registers and gates and
# the register at its mean arrival. Without it, clk reaches them through the
# divider's gate with the same latency, and the two-cycle relation below
# takes the place of the 2 ns period.
set divider_gate [get_cells -filter "ref_name =~ ICG*" *axi_gate*]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in the clock divider, found [llength $divider_gate]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi_registers [all_registers -clock axi_clk]
if {![llength $axi_registers]} {
  error "no register on axi_clk"
}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  if {"axi_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    lappend axi_registers $gate
  }
}
set axi_reference [lrange [at_mean_arrival axi_clk] 2 end]
delete_generated_clock axi_clk

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, as in func
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set link_in [get_ports -filter "direction == input" lk*]
set link_out [get_ports -filter "direction == output" lk*]
set_input_delay {*}$core -max 450 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 450 $link_out
set_output_delay {*}$core -min 0 $link_out

set xbar_in [get_ports -filter "direction == input" xo*]
set xbar_out [get_ports -filter "direction == output" xo*]
set_input_delay {*}$core -max 450 $xbar_in
set_input_delay {*}$core -min 0 $xbar_in
set_output_delay {*}$core -max 500 $xbar_out
set_output_delay {*}$core -min 0 $xbar_out

set congestion_in [get_ports rc_*]
set_input_delay {*}$core -max 550 $congestion_in
set_input_delay {*}$core -min 0 $congestion_in

# AXI4-Lite on clk
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output && name != s_axi_aclken" s_axi_*]
set axi_phase [get_ports s_axi_aclken]
set_input_delay -clock clk {*}$axi_reference -max 800 $axi_in
set_input_delay -clock clk {*}$axi_reference -min 0 $axi_in
set_output_delay -clock clk {*}$axi_reference -max 800 $axi_out
set_output_delay -clock clk {*}$axi_reference -min 0 $axi_out
set_output_delay {*}$core -max 800 $axi_phase
set_output_delay {*}$core -min 0 $axi_phase

# Two-cycle AXI paths. s_axi_aclken and the divider gate's enable are one
# net (axi_phase), so an axi_clk edge falls exactly on a clk edge that ends
# a cycle with s_axi_aclken high. The AXI registers launch and capture only
# on those edges, and the master, on clk, changes its outputs and samples
# only on them (interface, AXI4-Lite slave). Every such path therefore has
# two clk cycles for setup, and its hold is checked at the launch edge.
set_multicycle_path -setup 2 -from $axi_registers -to $axi_registers
set_multicycle_path -hold 1 -from $axi_registers -to $axi_registers
set_multicycle_path -setup 2 -from $axi_in
set_multicycle_path -hold 1 -from $axi_in
set_multicycle_path -setup 2 -to $axi_out
set_multicycle_path -hold 1 -to $axi_out

# reset, test controls and scan data
set named [concat $link_in $link_out $xbar_in $xbar_out $congestion_in $axi_in $axi_out $axi_phase]
set other_in {}
foreach port $inputs {
  if {$port ni $named} { lappend other_in $port }
}
set other_out {}
foreach port $outputs {
  if {$port ni $named} { lappend other_out $port }
}
set_input_delay {*}$core -max 500 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 500 $other_out
set_output_delay {*}$core -min 0 $other_out
