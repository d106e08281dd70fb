# turret_rip views for chip integration: Liberty at one corner a session, abstract LEF

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set input_db $::env(HANDOFF_RIP_DB)
set spef $::env(HANDOFF_RIP_SPEF)
set sdc $::env(HANDOFF_SDC)
foreach file [list $input_db $spef $sdc $::env(PORT_VIEWS)/turret_port_[string tolower $corner].lib] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's delays.
set corners $corner
set ::clock_tree_built 1

# The constraints drive every input with a buffer, clk included, and
# write_timing_model would fold that buffer's delay into every arc from
# the clock. The clock port is taken out of each set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# func with the AXI4-Lite pins on clk (views.sdc)
set ::env(RIP_SDC) $sdc
source flow/rip/load.tcl

read_spef $spef
set_propagated_clock [all_clocks]
check_constrained

set name turret_rip_[string tolower $corner]
write_timing_model -library_name $name -cell_name turret_rip $out/$name.lib
puts [format "%s: setup %.1f ps, hold %.1f ps on %s" $name [worst_slack -max] [worst_slack -min] [file tail $sdc]]

# pins without arcs
source flow/handoff/pin_arcs.tcl
set timed [check_pin_arcs $out/$name.lib $pins_without_arcs]
puts "$name: $timed pins with a timing arc, none without but [join [dict keys $pins_without_arcs] {, }]"

# abstract, from the slow session
# The top routes signals on M1 to M7 and its grid on M8 and M9, so every
# layer that it uses is blocked whole. Nothing of the chip may cross it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/turret_rip.lef
}
