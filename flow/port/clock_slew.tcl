# turret_port clock repeaters on the routed database, in three sessions
# (PORT_CLOCK_STEP):
#   extract  parasitics of build/port/eco2.odb
#   repair   a clock buffer for each group of register clock pins over the
#            clock slew limit on those parasitics, legalized, with the
#            changed nets given global routes
#   route    detailed route of the changed nets; writes build/port/clock.odb
#
# Why: the partition's build on 0.408 um M5 pairs failed the sign-off's
# clock slew limit (60 ps at TT) at 14 register clock pins of two leaf nets,
# up to 126.6 ps. The detailed route had taken those nets partly on M2 and
# M3 (clknet_1_0__leaf_clk_regs: 44 um of M3 and 26 um of M2 in a net whose
# pins lie 54 um apart), and the repair rounds time clock nets as built.
# Each group of pins over the limit, pins within 20 um of each other, gets a
# buffer of the tree's leaf cell at its centre, which drives the group alone
# on a short net.
source flow/common/stage.tcl
set step $::env(PORT_CLOCK_STEP)
set input build/port/eco2.odb
set prefix build/port/clock
set report $prefix.rpt
# the sign-off's limit at TT, less a margin for its own extraction
set limit 57.0
set group_radius 20.0
set buffer_cell BUFx12f_ASAP7_75t_L

proc append_report {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

# register clock pins over the limit at TT: a list of {pin slew net}
proc slow_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $::limit} {
      lappend pins [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return $pins
}

if {$step eq "extract"} {
  # A session of its own: extraction drops the router's patches from the
  # wires that it reads, so no database is written here.
  file delete ${prefix}_repaired.odb $prefix.odb
  load_stage $input TT
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef ${prefix}_extracted.spef
  exit 0
}

if {$step eq "repair"} {
  load_stage $input TT
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-M6 -clock M4-M6
  read_spef ${prefix}_extracted.spef
  set ::clock_tree_built 1
  read_constraints flow/port/func.sdc
  set_propagated_clock [all_clocks]
  set file [open $report w]
  puts $file "turret_port clock repeaters on the routed database"
  close $file

  set slow [slow_clock_pins]
  append_report [format "before: %d register clock pins over %.0f ps at TT on the extracted wires of %s" \
    [llength $slow] $limit $input]
  foreach entry $slow {
    append_report [format "  %s %.1f ps on %s" {*}$entry]
  }

  # global routes of the detailed route, as in the repair rounds
  # (flow/port/eco.tcl): its guides without their M1 boxes
  write_guides ${prefix}_all.guide
  set all_guides [open ${prefix}_all.guide]
  set guides [open $prefix.guide w]
  while {[gets $all_guides line] >= 0} {
    if {![string match "* M1" $line]} {
      puts $guides $line
    }
  }
  close $all_guides
  close $guides
  file delete ${prefix}_all.guide
  read_guides $prefix.guide
  global_route -start_incremental

  # groups of slow pins on each net: a pin joins a group that has a pin
  # within the radius of it
  set by_net [dict create]
  foreach entry $slow {
    lassign $entry name slew net
    dict lappend by_net $net $name
  }
  set radius [expr {$group_radius * $microns}]
  set touched [dict create]
  set added {}
  dict for {net names} $by_net {
    set groups {}
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach member $group {
          lassign $member other_name other_x other_y
          if {abs($x - $other_x) + abs($y - $other_y) <= $radius} { set near 1 }
        }
        if {$near} { lappend joined {*}$group } else { lappend rest $group }
      }
      lappend joined [list $name $x $y]
      set groups [linsert $rest end $joined]
    }
    dict set touched $net [sta::sta_to_db_net [get_nets $net]]
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set loads {}
      foreach member $group {
        lassign $member name x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $name
      }
      set count [llength $group]
      set buffer [insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
        -buffer_name clock_slew -net_name clock_slew_net]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "clock repeater: the buffer inserted on $net is not in the database"
      }
      set box [$buffer getBBox]
      $buffer setLocation [expr {round($sum_x / $count - [$box getDX] / 2.0)}] \
        [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      foreach iterm [$buffer getITerms] {
        set buffer_net [$iterm getNet]
        if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
          dict set touched [$buffer_net getName] $buffer_net
        }
      }
      append_report [format "  %s (%s) on %s drives %d pins around (%.1f, %.1f) um" [$buffer getName] \
        $buffer_cell $net $count [expr {$sum_x / $count / $microns}] [expr {$sum_y / $count / $microns}]]
    }
  }
  if {[llength $added] == 0} {
    append_report "no register clock pin over the limit: no change"
  }
  global_connect

  # legalization of the new buffers: every other cell is locked for it
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # the split clock nets and the new buffers' nets are routed again
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

  # every net on estimates: the extracted wires of a split net no longer
  # match its pins
  estimate_parasitics -placement
  set after [slow_clock_pins]
  append_report [format "after, on estimates: %d register clock pins over %.0f ps at TT" \
    [llength $after] $limit]
  foreach entry $after {
    append_report [format "  %s %.1f ps on %s" {*}$entry]
  }
  check_supplies
  check_constrained
  report_stage $report
  write_db ${prefix}_repaired.odb
  exit 0
}

if {$step eq "route"} {
  load_stage ${prefix}_repaired.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
  detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  set file [open ${prefix}_drc.rpt]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  append_report "detailed route of the changed nets: $markers violations left by the router"
  if {$markers > 0} {
    write_db ${prefix}_unchecked.odb
    error "$markers detailed-route violations (see ${prefix}_drc.rpt)"
  }
  if {![design_is_routed]} {
    error "unrouted nets after detailed routing"
  }
  check_antennas -report_file ${prefix}_antennas.rpt
  write_db $prefix.odb
  exit 0
}

error "PORT_CLOCK_STEP is $step, not extract, repair or route"
