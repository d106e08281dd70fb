# Threshold swaps on the filled, routed top
#
# A cell's RVT, LVT and SLVT versions share their outline and pin shapes,
# so a swap keeps every wire and the extracted parasitics of the filled
# database stay valid. The last picoseconds of setup, hold and slew are
# taken here without legalization or routing.
#
# Both corners are loaded in one session, so the divided AXI clock gets the
# slow corner's latency up to its divider at FF too, and AXI hold reads
# worse here than in sign-off. Only the functional mode is loaded, so the
# swaps see no hold in shift, where the AXI inputs' paths into the AXI
# registers are timed against the core registers and need their hold
# buffers (the third repair round in flow/rip/eco.tcl). Hold buffers
# (named hold* by the repairs) are left alone: on run 15 this stage took
# four of them on the AXI reset input to SLVT for a functional path, and
# the shift hold miss that they had repaired came back (-26.3 ps at SS).

set input $::env(RIP_BUILD)/6_1_fill
set result $::env(RIP_BUILD)/6_final
set input_db $input.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/rip/load.tcl
source flow/common/vt_swap.tcl
set block [ord::get_db_block]
set report $rip_build/reports/vt_eco.rpt

foreach corner $corners {
  read_spef -corner $corner $input.spef
}
# The port delays count from the registers' mean clock arrival, which the
# SDC measures when it is read: read again on the extracted wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set setup_margin 3.0
set slack_floor 20.0
set max_passes 8

proc report_line {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

set file [open $report w]
puts $file "turret_rip threshold swaps on the filled, routed database ($input.odb)"
close $file
report_line [timing_summary "before"]
report_line "cells by flavour before: [vt_counts]"

# setup
# Each endpoint under the margin at SS takes its worst path's RVT and LVT
# data cells to SLVT. A swap that leaves an endpoint at FF below zero
# hold, or lower than it was, is undone and not tried again
# (vt_setup_swaps in flow/common/vt_swap.tcl).
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend hold_buffers [$inst getName] }
}
report_line "hold buffers left alone: [llength $hold_buffers]"
set swapped [vt_setup_swaps SS FF $setup_margin $max_passes report_line $hold_buffers]
set frozen $::vt_frozen

# slew
# A driver whose net misses the slew limit at SS goes to SLVT, which
# drives a little harder on the same footprint; a clock net's driver
# stays, since its delay moves the tree. Misses of more than a few tens
# of picoseconds need a larger cell or a repeater, which this stage
# cannot place.
# Each entry is a cell pin or an output port's top-level pin.
source flow/common/slew_report.tcl
proc slew_violators {} {
  set pins {}
  foreach entry [slew_violations SS] {
    lappend pins [lindex $entry 1]
  }
  return $pins
}

set slew_pins [slew_violators]
set slew_swaps [dict create]
foreach pin $slew_pins {
  set net [slew_pin_net $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [vt_flavour $master] ni {R L}} continue
    set name [get_full_name $cell]
    if {[dict exists $slew_swaps $name] || [dict exists $frozen $name]} continue
    set twin [vt_twin $master SL]
    if {$twin eq ""} continue
    dict set ::vt_cell_of $name $cell
    swap_vt $cell $twin
    dict set slew_swaps $name $master
  }
}
set undone 0
dict for {pin cells} [vt_hold_losses [dict create] FF] {
  foreach name $cells {
    if {![dict exists $slew_swaps $name]} continue
    swap_vt [dict get $::vt_cell_of $name] [dict get $slew_swaps $name]
    dict unset slew_swaps $name
    incr undone
  }
}
dict for {name master} $slew_swaps {
  if {![dict exists $swapped $name]} { dict set swapped $name $master }
}
report_line [format "slew: %d pins over the limit at SS, %d drivers to SLVT, %d undone for hold, %d pins over after" \
  [llength $slew_pins] [expr {[dict size $slew_swaps] + $undone}] $undone [llength [slew_violators]]]

# hold
# One step slower on the worst path of each endpoint below zero at FF,
# where the cell's own setup slack allows it.
set slower [dict create]
set candidates {}
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  lappend candidates [list [get_full_name [get_property $path_end endpoint]] [vt_path_cells $path_end]]
}
foreach candidate $candidates {
  lassign $candidate endpoint names
  foreach name $names {
    if {[dict exists $slower $name]} continue
    set cell [dict get $::vt_cell_of $name]
    set master [get_property $cell ref_name]
    set step [dict get {SL L L R R ""} [vt_flavour $master]]
    if {$step eq ""} continue
    set twin [vt_twin $master $step]
    if {$twin eq ""} continue
    set out_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set setup [get_property $out_pin slack_max]
    if {$setup eq "" || $setup < $setup_margin + $slack_floor} continue
    swap_vt $cell $twin
    set setup_after [get_property $out_pin slack_max]
    if {$setup_after < $setup_margin} {
      swap_vt $cell $master
      continue
    }
    dict set slower $name $master
    report_line [format "hold: %s %s -> %s for %s" $name $master $twin $endpoint]
  }
}

report_line [format "swaps: %d cells to SLVT for setup and slew, %d cells slower for hold" \
  [dict size $swapped] [dict size $slower]]
report_line "cells by flavour after: [vt_counts]"
# After a register's swap the timer's running worst slack went stale
# (-1,224.8 ps at SS where report_checks and a fresh session read +1.4),
# so every delay is computed again first.
sta::delays_invalid
report_line [timing_summary "after"]
dict for {name master} $swapped {
  report_line "  $name $master -> [get_property [dict get $::vt_cell_of $name] ref_name]"
}

write_db $result.odb
write_def $result.def
write_verilog $result.v
# The copy takes this stage's time: the hand-off check holds the
# parasitics to be no older than the database.
file copy -force $input.spef $result.spef
file mtime $result.spef [clock seconds]

with_output_to_variable text { report_checks -path_delay max -corner SS -group_path_count 10 -format end }
report_line $text
with_output_to_variable text { report_checks -path_delay min -corner FF -group_path_count 10 -format end }
report_line $text
