# Power of turret_rip over one workload's activity window: both levels' routed
# netlists, each partition copy with its own SPEF, gate-level activity from SAIF
set workload $::env(POWER_WORKLOAD)
set corner $::env(POWER_CORNER)
set saif $::env(POWER_SAIF)
set top_netlist $::env(POWER_TOP_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set port_netlist $::env(POWER_PORT_NETLIST)
set port_spef $::env(POWER_PORT_SPEF)
set gating_tables [list top $::env(POWER_GATING_RIP) partition $::env(POWER_GATING_PORT)]
set report $::env(POWER_REPORT)
set least_annotated_pct $::env(POWER_LEAST_ANNOTATED_PCT)
foreach file [list $saif $top_netlist $top_spef $port_netlist $port_spef flow/rip/func.sdc {*}[dict values $gating_tables]] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

set started [clock seconds]

# Cells at the power corner. Fillers, decaps and taps have no Liberty and
# become black boxes (message 198); the instance loop below stops on any
# black box that has pins.
suppress_msg 1212 198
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

set ::clock_tree_built 1
read_sdc flow/rip/func.sdc
set_propagated_clock [all_clocks]

puts "design, parasitics and constraints read in [expr {[clock seconds] - $started}] s"

# activity of the window, from the testbench's scope of the design
read_saif -scope turret_tb/dut $saif
puts "activity read in [expr {[clock seconds] - $started}] s"

# Roles of the clock cells and flops, from the clock-gating walk of each
# level's database. The partition's table serves every copy.
array set role {}
array set matched {}
foreach {level table} $gating_tables {
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\t(root_clock_cell|gated_clock_cell|root_gate|gated_gate|ungated_flop|gated_flop)$} $line -> name kind]} {
      error "$table: line not understood: $line"
    }
    # The database escapes brackets inside names; get_full_name does not.
    set role($level,[string map [list "\\\[" "\[" "\\\]" "\]"] $name]) $kind
  }
  close $file
}

# Every leaf instance by level and group. Clock cells follow the same rule
# as report_power (every output on the clock network), and the gating walk
# splits them at the gates.
set groups {root_clock gated_clock ungated_flops gated_flops combinational}
foreach level {top partition} {
  foreach group $groups {
    foreach part {internal switching leakage} {
      set sum($level,$group,$part) 0.0
    }
  }
}
foreach level {top partition} {
  set pins_total($level) 0
  set pins_annotated($level) 0
  set key_total($level) 0
  set key_annotated($level) 0
  set from_clock($level) 0
}
set unannotated {}
set unmatched 0
set scene [sta::cmd_scene]
set top_rows {}
foreach copy $copies {
  set copy_power([get_full_name $copy]) 0.0
  set copy_rows([get_full_name $copy]) {}
}
foreach group {root_clock gated_clock} {
  set padding_count($group) 0
  set padding_power($group) 0.0
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      error "[get_full_name $inst] ([get_property $inst ref_name]) has pins but no Liberty cell"
    }
    continue
  }
  set name [get_full_name $inst]
  if {[regexp {^(u_port[0-7])/(.*)$} $name -> copy local]} {
    set level partition
    set copy_owner $copy
  } else {
    set copy_owner ""
    set level top
    set local $name
  }

  set clock_cell 1
  set outputs 0
  set pins [get_pins -of_objects $inst]
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {![sta::is_clock $pin]} {
        set clock_cell 0
      }
    }
  }
  set clock_cell [expr {$clock_cell && $outputs}]
  set kind ""
  if {[info exists role($level,$local)]} {
    set kind $role($level,$local)
    set matched($level,$local) 1
  }
  switch -glob $kind {
    root_* {
      set group root_clock
    }
    gated_clock_cell -
    gated_gate {
      set group gated_clock
    }
    *_flop {
      set group ${kind}s
    }
    default {
      if {$clock_cell} {
        incr unmatched
        set group root_clock
      } else {
        set group combinational
      }
    }
  }
  set powers [sta::instance_power $inst $scene]
  foreach part {internal switching leakage} value [lrange $powers 0 2] {
    set sum($level,$group,$part) [expr {$sum($level,$group,$part) + $value}]
  }

  if {$copy_owner ne ""} {
    set copy_power($copy_owner) [expr {$copy_power($copy_owner) + [lindex $powers 3]}]
  }

  # instance power for the IR maps, by the names the maps read
  set row [join [list [string map {\\ {}} $local] [get_property $inst ref_name] {*}$powers] \t]
  if {$copy_owner ne ""} {
    lappend copy_rows($copy_owner) $row
  } else {
    lappend top_rows $row
  }

  # the top's clock delay buffers, which the clock tree stage names clk_delay
  if {$level eq "top" && [string match clk_delay* $local]} {
    incr padding_count($group)
    set padding_power($group) [expr {$padding_power($group) + [lindex $powers 3]}]
  }

  # annotation of every pin, and of the clock and register pins alone
  set key [expr {$group ne "combinational" || $clock_cell}]
  foreach pin $pins {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    # Pins on the ungated clock network take the clock's own activity
    # (origin "clock"), which OpenSTA puts ahead of the SAIF's; the two
    # agree there, at two transitions a cycle.
    set origin [lindex [get_property $pin activity] 2]
    set annotated [expr {$origin in {saif clock}}]
    incr from_clock($level) [expr {$origin eq "clock"}]
    incr pins_total($level)
    incr pins_annotated($level) $annotated
    if {$key || [sta::is_clock $pin]} {
      incr key_total($level)
      incr key_annotated($level) $annotated
      if {!$annotated && [llength $unannotated] < 20} {
        lappend unannotated "[get_full_name $pin] ($origin)"
      }
    }
  }
}
puts "power of every instance in [expr {[clock seconds] - $started}] s"
if {[array size matched] != [array size role]} {
  error "[expr {[array size role] - [array size matched]}] cells of the gating tables are not in the netlists"
}
if {$unmatched} {
  error "$unmatched clock cells are in neither gating table"
}
# Each level is held to the least share on its own, since the top alone
# holds less than a tenth of the clock and register pins.
set key_pct 100.0
foreach level {top partition} {
  if {$pins_total($level) == 0 || $key_total($level) == 0} {
    error "no cell pins found at the $level level"
  }
  set share($level) [expr {100.0 * $key_annotated($level) / $key_total($level)}]
  set all_share($level) [expr {100.0 * $pins_annotated($level) / $pins_total($level)}]
  set key_pct [expr {min($key_pct, $share($level))}]
}

# Instance tables in the IR maps' format: the top's cells with each
# partition copy at 0 W, whose own table the top's map adds, and the cells
# of the copy that draws most.
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set worst_copy [lindex [lsort -real -decreasing -stride 2 -index 1 [array get copy_power]] 0]
set file [open $::env(POWER_INSTANCES)_top.tsv w]
puts $file $header
puts $file [join $top_rows \n]
foreach copy [lsort [array names copy_power]] {
  puts $file "$copy\tturret_port\t0.0\t0.0\t0.0\t0.0"
}
close $file
set file [open $::env(POWER_INSTANCES)_port.tsv w]
puts $file $header
puts $file [join $copy_rows($worst_copy) \n]
close $file
puts "instance tables: [llength $top_rows] top cells, [llength $copy_rows($worst_copy)] cells of $worst_copy, the copy that draws most"

proc mw {watts} {
  return [format "%9.3f" [expr {$watts * 1e3}]]
}

set file [open $report w]
puts $file "turret_rip power, test=$workload, corner $corner, partitions from their own netlist and SPEF"
puts $file "activity: $saif"
foreach level {top partition} {
  puts $file [format "annotated pins, %s: clock and register %d of %d (%.2f%%), all %d of %d (%.2f%%), %d of them from the clock" \
    $level $key_annotated($level) $key_total($level) $share($level) \
    $pins_annotated($level) $pins_total($level) $all_share($level) $from_clock($level)]
}
puts $file ""
puts $file "Power in mW (dynamic is internal plus switching; leakage of every cell in its own row)"
puts $file [format "%-34s %9s %9s %9s" group top partitions block]
set labels {
  root_clock "clock above the gates"
  gated_clock "clock below the gates"
  ungated_flops "ungated flops"
  gated_flops "gated flops"
  combinational "combinational"
}
set total(top) 0.0
set total(partition) 0.0
set leakage(top) 0.0
set leakage(partition) 0.0
foreach {group label} $labels {
  set row {}
  foreach level {top partition} {
    set dynamic [expr {$sum($level,$group,internal) + $sum($level,$group,switching)}]
    lappend row $dynamic
    set total($level) [expr {$total($level) + $dynamic + $sum($level,$group,leakage)}]
    set leakage($level) [expr {$leakage($level) + $sum($level,$group,leakage)}]
  }
  puts $file [format "%-34s %s %s %s" $label [mw [lindex $row 0]] [mw [lindex $row 1]] [mw [tcl::mathop::+ {*}$row]]]
}
puts $file [format "%-34s %s %s %s" leakage [mw $leakage(top)] [mw $leakage(partition)] \
  [mw [expr {$leakage(top) + $leakage(partition)}]]]
set block_total [expr {$total(top) + $total(partition)}]
puts $file [format "%-34s %s %s %s" total [mw $total(top)] [mw $total(partition)] [mw $block_total]]
puts $file ""
puts $file [format "top clock delay buffers (clk_delay): %d above the gates, %s mW; %d below, %s mW" \
  $padding_count(root_clock) [string trim [mw $padding_power(root_clock)]] \
  $padding_count(gated_clock) [string trim [mw $padding_power(gated_clock)]]]
puts $file "partition copies in mW:"
puts $file [join [lmap copy [lsort [array names copy_power]] {
  format "%s %.3f" $copy [expr {$copy_power($copy) * 1e3}]
}] ", "]
puts $file ""
puts $file "Internal, switching and leakage by group in mW:"
foreach {group label} $labels {
  foreach level {top partition} {
    puts $file [format "  %-12s %-24s %s %s %s" $level $label [mw $sum($level,$group,internal)] \
      [mw $sum($level,$group,switching)] [mw $sum($level,$group,leakage)]]
  }
}
close $file

# the tool's own report, which must agree with the sum above
report_power -digits 6 >> $report
set file [open $report a]
puts $file ""
if {[llength $unannotated]} {
  puts $file "First unannotated clock and register pins:"
  foreach pin $unannotated {
    puts $file "  $pin"
  }
}

# The summary line is written only for an annotated design.
foreach level {top partition} {
  if {$share($level) < $least_annotated_pct} {
    set message [format "only %.2f%% of the clock and register pins at the %s level are annotated from %s (at least %s%% needed)" \
      $share($level) $level $saif $least_annotated_pct]
    puts $file "FAIL $message"
    close $file
    error $message
  }
}
puts $file "summary: workload $workload total_w $block_total annotated_pct $key_pct"
close $file
puts [format "power test=%s: %.3f mW, clock and register pins annotated %.2f%% at the top, %.2f%% in the partitions" \
  $workload [expr {$block_total * 1e3}] $share(top) $share(partition)]
