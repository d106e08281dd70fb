# turret_port fill, then the choice of threshold swaps
# This session writes the filled database and the list of swaps;
# flow/port/swaps.tcl makes them on that database in a session of its own
# and writes the final database, DEF and netlist. The extraction that the
# choice needs rewrites the database's wires (a DEF written after
# extract_parasitics lost four M2 shapes that sign-off's GDS check found
# missing), so no database is written here after it.
source flow/common/stage.tcl
source flow/common/vt_swap.tcl
load_stage_corners build/port/clock.odb

# fill
# Decap first, where the rows have room, then plain fillers. Each threshold
# flavour has its own implant, so every flavour's fill cells are offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

if {![design_is_routed]} {
  error "unrouted nets in the final database"
}
write_db build/port/filled.odb

set report build/port/final.rpt
set file [open $report w]
puts $file "turret_port final database"
close $file
proc report_line {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

# threshold swaps
# The detailed route can cost the partition's longest register paths more
# than global route's estimate: on the grid with 0.312 um M5 pairs every
# 2.16 um sign-off read -9.2 ps at SS from g_fifo[6]'s read pointer into
# u_vc_arb, where global route's repair had left them above its 25 ps
# margin. A cell's threshold flavours share their outline and pin shapes,
# so swaps keep every wire. The session extracts the filled database with
# the extraction stage's rules, and each endpoint under the margin at SS
# takes its worst path's RVT and LVT cells to SLVT, undone where FF hold
# loses (flow/common/vt_swap.tcl).
# The port delays count from the registers' mean clock arrival, which the
# SDC measures when it is read, so it is read after the extracted wires: read
# before them, on estimates, it took another reference, and this stage read
# +0.4 ps at SS where sign-off read -12.7 ps from gnt_sel into
# u_send.xd_flit[101].
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef build/port/final_swaps.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/port/final_swaps.spef
}
file delete build/port/final_swaps.spef
set ::clock_tree_built 1
read_constraints flow/port/func.sdc
set_propagated_clock [all_clocks]
set vt_margin 5.0
# Cells on the interface's paths are swapped too: the timing views are
# written from the final database, and the top is built on them. (The
# interface was kept while the top was built on earlier views; the misses of
# the last two builds were on gnt_sel's buffer tree, an interface path.)
report_line [format "before swaps: setup %.1f ps at SS, hold %.1f ps at FF, cells by flavour %s" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF] [vt_counts]]
set swapped [vt_setup_swaps SS FF $vt_margin 8 report_line {}]
sta::delays_invalid
report_line [format "after %d swaps: setup %.1f ps at SS, hold %.1f ps at FF, cells by flavour %s" \
  [dict size $swapped] [worst_slack -max -corner SS] [worst_slack -min -corner FF] [vt_counts]]
set file [open build/port/swaps.tsv w]
puts $file "# turret_port threshold swaps chosen by flow/port/final.tcl: instance, master before, master after"
dict for {name master} $swapped {
  set cell [dict get $::vt_cell_of $name]
  set after [get_property $cell ref_name]
  puts $file "[[sta::sta_to_db_inst $cell] getName]\t$master\t$after"
  report_line "  $name $master -> $after"
}
close $file
