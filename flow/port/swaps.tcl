# turret_port threshold swaps on the filled database, final database, DEF
# and netlist. The swaps were chosen by flow/port/final.tcl on extracted
# parasitics; each keeps the cell's outline and pin shapes, so every wire
# stays (flow/common/vt_swap.tcl checks each).
source flow/common/stage.tcl
source flow/common/vt_swap.tcl
load_stage build/port/filled.odb

set count 0
set file [open build/port/swaps.tsv]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    error "swaps.tsv: unparsed line '$line'"
  }
  lassign $fields name before after
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "swaps.tsv: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "swaps.tsv: $name is [[$inst getMaster] getName], not $before"
  }
  check_same_footprint $before $after
  $inst swapMaster [[ord::get_db] findMaster $after]
  incr count
}
close $file

if {![design_is_routed]} {
  error "unrouted nets in the final database"
}
set file [open build/port/final.rpt a]
puts $file "swaps made on build/port/filled.odb: $count; cells by flavour [vt_counts]"
close $file
report_stage build/port/final.rpt

write_db build/port/final.odb
write_def build/port/final.def
# The netlist leaves out the cells with no logic (taps, decap and fill).
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/port/final.v
