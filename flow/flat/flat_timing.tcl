# Flat timing of turret_rip across the hierarchy, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set port_netlist $::env(FLAT_PORT_NETLIST)
set port_spef $::env(FLAT_PORT_SPEF)
set report $::env(FLAT_REPORT)
foreach file [list $top_netlist $top_spef $port_netlist $port_spef flow/rip/$mode.sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# cells at the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]] 0]
    read_liberty $lib
  }
}

# both levels' netlists, each copy with its own parasitics
read_verilog $port_netlist
read_verilog $top_netlist
link_design turret_rip
read_spef $top_spef
set copies [get_cells -filter "ref_name == turret_port" *]
if {[llength $copies] != 8} {
  error "expected eight turret_port copies, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $port_spef
}

# The flat design is read after its trees were built, so the port budgets
# count from the mean arrival at every register, the partitions' included.
set ::clock_tree_built 1
read_sdc flow/rip/$mode.sdc
set_propagated_clock [all_clocks]

set file [open $report w]
puts $file "turret_rip flat, mode $mode, corner $corner, partitions from their own netlist and SPEF"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $file [format "setup WNS %.1f ps  TNS %.1f ps" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold WNS %.1f ps  TNS %.1f ps" $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# partition-to-top skew at this corner
set partition {}
set top {}
set all [::clock_arrival::latencies]
dict for {pin corners} [dict get $all clk] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  if {[string match u_port* [get_full_name $pin]]} {
    lappend partition $time
  } else {
    lappend top $time
  }
}
foreach {name times} [list partitions $partition top $top] {
  if {![llength $times]} {
    error "no registers on clk in the $name"
  }
  puts $file [format "clk at %s registers: %d, mean %.1f ps, %.1f to %.1f ps" $name [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set skew [expr {[tcl::mathop::+ {*}$partition] / [llength $partition] - [tcl::mathop::+ {*}$top] / [llength $top]}]
puts $file [format "partition-to-top skew (mean partition minus mean top) %.1f ps" $skew]
close $file

# boundary paths
if {$mode eq "func"} {
  set boundaries [list \
    "link inputs into in_q" [get_pins {u_port*/lk_flit* u_port*/lk_valid u_port*/lk_vc*}] \
    "bids" [get_pins u_port*/bid_*] \
    "grants" [get_pins u_port*/gnt_*] \
    "crossbar data" [get_pins u_port*/xd_flit*]]
  foreach {name pins} $boundaries {
    if {![llength $pins]} {
      error "no partition pins for $name"
    }
    set file [open $report a]
    puts $file "\n$name ([llength $pins] partition pins)"
    close $file
    report_checks -path_delay max -through $pins -group_path_count 3 -format end >> $report
    report_checks -path_delay min -through $pins -group_path_count 3 -format end >> $report
  }
}

set file [open $report a]
puts $file "\nworst paths"
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

if {$setup < 0 || $hold < 0} {
  puts "flat timing $mode $corner: setup $setup ps, hold $hold ps, violated"
  exit 1
}
puts "flat timing $mode $corner: setup $setup ps, hold $hold ps"
