# Repair on the routed top, in rounds (RIP_ECO_ROUND) of three sessions
# (RIP_ECO_STEP):
#   extract  parasitics of the round's routed input
#   repair   clock nets, slew, setup and hold at SS and FF on those
#            parasitics, the changed cells legalized and their nets given
#            global routes again
#   route    detailed route of the changed nets
# Round 1 takes the detailed route's database, round 2 the first round's;
# both read the functional SDC. Round 3 takes the second round's database
# and repairs hold in scan shift alone, on the shift SDC.
#
# Why: on the rebuilt top the global router took some nets around the
# crowded south register strip and the channels of the east column (up to
# 430 um of wire on a net whose pins lie 100 um apart, clock nets of the
# gated output registers among them). The routed top read -360.6 ps setup
# at SS and -82.6 ps hold at FF where the global-route stage's repair had
# left -32.9 ps; the worst endpoints sit on those nets. The first round
# times the nets that it changes on placement estimates, and some of its
# repeaters were routed round the crowd too, so a second round repairs
# them on their extracted wires.

set step $::env(RIP_ECO_STEP)
set rip_build $::env(RIP_BUILD)
set files [dict get {
  1 {from 5_2_route extracted 5_3_eco_routed repaired 5_3_eco routed 5_4_eco_route label eco mode func}
  2 {from 5_4_eco_route extracted 5_5_eco2_routed repaired 5_5_eco2 routed 5_6_eco2_route label eco2 mode func}
  3 {from 5_6_eco2_route extracted 5_7_eco3_routed repaired 5_7_eco3 routed 5_8_eco3_route label eco3 mode shift}
} $::env(RIP_ECO_ROUND)]
dict with files {}
# The shift round's extraction times func, for the nets that its repair
# must leave alone (below); its repair and route read the shift SDC.
if {$mode eq "shift" && $step ne "extract"} {
  set ::env(RIP_SDC) flow/rip/shift.sdc
}
set report $rip_build/reports/$label.rpt
set protected_file $rip_build/${label}_func_nets.txt
# functional setup slack (ps at SS) under which a net is left to func
set func_guard 100.0

proc append_report {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

if {$step eq "extract"} {
  # A session of its own: extraction drops the router's patches from the
  # wires that it reads, so no database is written from here.
  set input_db $rip_build/$from.odb
  set corners SS
  source flow/rip/load.tcl
  file delete $rip_build/$repaired.odb $rip_build/$routed.odb
  file delete $protected_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $rip_build/$extracted.spef

  # Nets on functional paths with little setup slack
  # A hold buffer that the shift round puts on a net shared with a
  # functional path slows that path: on run 15 the round's first version
  # put two on the stem of s_axi_aresetn, which also feeds s_axi_wready
  # through logic, and that output went from +30.1 ps to -39.0 ps in func
  # at SS; the threshold swaps then sped the hold buffers up again and the
  # shift miss came back (-26.3 ps). The nets of every functional path
  # within func_guard of failing setup at SS are listed here, on the
  # extracted wires, for the repair to leave alone.
  # The written SPEF is read back: timed on the extraction held in the
  # session, func found 2 endpoints under the guard where the SPEF gives
  # 904 (run 15's second-round database). The cause: extract_parasitics
  # keeps its results on the database's wires and does not annotate the
  # timer, which times the wires as having no capacitance until a SPEF is
  # read. On the partition's final database (build of the wider grid) a
  # session read clk's wire capacitance as 0.00 fF and setup at SS as
  # +22.2 ps both before and after extract_parasitics, and 8.46 fF and
  # +5.7 ps after reading back the SPEF that it wrote. Every stage that
  # extracts reads its SPEF back.
  if {$mode eq "shift"} {
    read_spef $rip_build/$extracted.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set nets [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $func_guard]
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_property $point pin]]]
        if {$net ne "NULL"} { dict set nets [$net getName] 1 }
      }
    }
    set file [open $protected_file w]
    puts -nonewline $file [join [lsort [dict keys $nets]] \n]
    close $file
    puts "func nets for the shift repair to leave alone: [dict size $nets], from [llength $ends] endpoints under $func_guard ps at SS"
  }
  exit 0
}

if {$step eq "repair"} {
  set input_db $rip_build/$from.odb
  set corners {SS FF}
  set ::clock_tree_built 1
  source flow/rip/load.tcl
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set partition [[ord::get_db] findMaster turret_port]
  set_routing_layers -signal M2-M7 -clock M4-M7

  foreach corner $corners {
    read_spef -corner $corner $rip_build/$extracted.spef
  }
  # The port delays count from the registers' mean clock arrival, which
  # the SDC measures when it is read: read again on the extracted wires.
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set file [open $report w]
  puts $file "turret_rip repair on the routed database, round $::env(RIP_ECO_ROUND)"
  puts $file [timing_summary "before repair, extracted parasitics of $from.odb"]
  close $file

  # global routes
  # The global router skips nets that are already routed, so the guides of
  # the detailed route are loaded as its routes; without routes, a repair
  # on global-route parasitics stops at its first change. The guides' M1
  # boxes (nets between abutting cells) are dropped: the router, held to
  # M2-M7, read them as a segment that is neither horizontal nor vertical
  # and stopped the incremental route's end (GRT-0265) once such a net
  # changed.
  $partition setType CORE
  write_guides $rip_build/${repaired}_all.guide
  set all_guides [open $rip_build/${repaired}_all.guide]
  set guides [open $rip_build/$repaired.guide w]
  set dropped 0
  while {[gets $all_guides line] >= 0} {
    if {[string match "* M1" $line]} {
      incr dropped
      continue
    }
    puts $guides $line
  }
  close $all_guides
  close $guides
  puts "guides: $dropped M1 boxes dropped"
  read_guides $rip_build/$repaired.guide
  global_route -start_incremental
  $partition setType BLOCK

  # cells and connections before repair
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Edits of the functional rounds: clock nets routed again, clock buffers
  # moved or split and clock-gate enable delays. Slew repeaters go in every
  # round, the shift round included, because a net that the second round
  # changes is routed again and can come back far longer than its estimate
  # with no functional round left to see it.
  set reroute {}
  if {$mode eq "func"} {
    # The worst slew at SS over a net's input pins (clock pins only if
    # clock_only); the net is looked up by the timer, so a name it can't find
    # stops the stage.
    proc worst_sink_slew {name clock_only} {
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {$clock_only && [get_property $pin lib_pin_name] ni {CLK clk}} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
      }
      return $worst
    }

    # clock nets
    # A clock net whose sinks see a slew over 90 ps at SS ran around the
    # crowd. Its wires are removed, so that it is routed again from its
    # pins; the tree's cells stay as they are. The trunk's nets (from the
    # clk_partition buffers) are long by design and stay.
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clk_partition_* [$net getName]]} continue
      set worst [worst_sink_slew [$net getName] 0]
      if {$worst > 90.0} {
        lappend reroute [$net getName]
        append_report [format "clock net %s: worst sink slew %.1f ps at SS, routed again" [$net getName] $worst]
      }
    }

    # clock buffers away from their sinks
    # The specification's clock slew limit is 60 ps at TT, and on the routed
    # top a clock pin's slew is mostly its wire's, about the same at SS and
    # TT: a repeater that the global-route repair put on the gated clock of
    # u_xbar's valid registers, 30 um north of four sinks spread over 90 um
    # of the south strip, gave them 125 ps at SS and 122 ps at TT. A buffer
    # that drives only clock pins, one of them with over 55 ps of slew at SS,
    # and stands more than 15 um from the centre of its sinks is moved to
    # that centre; the legalization and the route below follow. The trunk's
    # buffers and the tree's inner buffers stay.
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_partition_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set sinks 0
      set clock_sinks 0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
        if {[[$iterm getMTerm] getName] in {CLK clk}} { incr clock_sinks }
      }
      if {$clock_sinks == 0 || $clock_sinks < $sinks} continue
      set worst [worst_sink_slew [$net getName] 1]
      if {$worst <= 55.0 || $sinks == 0} continue
      lassign [$output getAvgXY] ok x y
      set centre_x [expr {$sum_x / $sinks}]
      set centre_y [expr {$sum_y / $sinks}]
      set distance [expr {hypot($centre_x - $x, $centre_y - $y) / $microns}]
      if {$distance <= 15.0} continue
      # It leaves its fence, and join_fences below gives it the one at its
      # new place, if any.
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      set box [$inst getBBox]
      $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
      $inst setPlacementStatus PLACED
      append_report [format "clock buffer %s: worst sink slew %.1f ps at SS, moved %.1f um to the centre of its %d sinks" \
        [$inst getName] $worst $distance $sinks]
    }

    # clock pins far from their buffer's other loads
    # The crossbar valid gate's second-level buffers each drive four
    # send_valid registers in the spine and the repeater of four valid
    # registers on the south strip, 125 um apart, and the spine registers
    # saw 100 ps of slew at SS (91 ps at TT) on run 12. Where a buffer
    # drives registers' clock pins with over 55 ps of slew at SS beside other
    # loads, and those pins' centre stands more than 15 um from it, the
    # registers get a buffer of their own at that centre.
    set split_cell BUFx6f_ASAP7_75t_L
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]
          || [string match clk_partition_* [$inst getName]] || [string match eco_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set clock_pins {}
      set others 0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
          lassign [$iterm getAvgXY] ok x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend clock_pins $iterm
        } else {
          incr others
        }
      }
      if {[llength $clock_pins] == 0 || $others == 0} continue
      set worst 0.0
      foreach iterm $clock_pins {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise])}]
      }
      if {$worst <= 55.0} continue
      lassign [$output getAvgXY] ok x y
      set centre_x [expr {$sum_x / [llength $clock_pins]}]
      set centre_y [expr {$sum_y / [llength $clock_pins]}]
      set distance [expr {hypot($centre_x - $x, $centre_y - $y) / $microns}]
      if {$distance <= 15.0} continue
      set load_pins {}
      foreach iterm $clock_pins {
        lappend load_pins [get_full_name [get_pins [[$iterm getInst] getName]/CLK]]
      }
      set buffer [insert_buffer -load_pins $load_pins -buffer_cell $split_cell \
        -buffer_name eco_clock_split -net_name eco_clock_split_clk]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "clock split: the buffer inserted for [$net getName] is not in the database"
      }
      set box [$buffer getBBox]
      $buffer setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      global_connect
      $buffer setDoNotTouch 1
      append_report [format "clock split: %s drives %d clock pins (worst slew %.1f ps at SS) and %d other loads; the clock pins go to %s at their centre, %.1f um away" \
        [$net getName] [llength $clock_pins] $worst $others [$buffer getName] $distance]
    }
  }

  # data nets over the slew limit on their extracted wires
  # repair_design below times the nets on the placement's estimate, which
  # follows the pins' bounding box; run 13 kept 6 pins over the 320 ps limit
  # at SS (worst 369.9 ps at u_xbar.g_output[7].flit_q[119] D) on nets from
  # the spine to the south strip that the router had taken round the strip's
  # crowd, where the estimate saw a short net. Here the loads of a data net
  # that see more than 280 ps at SS on the extracted wires get a repeater
  # halfway between the net's driver and their centre, so that each half
  # has about half the wire. The limit is read with the design's limit
  # lowered for the query and lifted again after it, so the library's own
  # limit holds for the rest of the session.
  set slew_repeater_cell BUFx4f_ASAP7_75t_L
  source flow/common/slew_report.tcl
  set_max_transition 280 [current_design]
  set violations [slew_violations SS]
  set_max_transition 100000 [current_design]
  # The database's objects are taken from the timer's, since the names of
  # the hierarchy's nets are escaped differently in the two. Cell inputs
  # and output ports are the loads.
  set slow_loads [dict create]
  set db_nets [dict create]
  foreach entry $violations {
    lassign $entry name pin slew
    if {![slew_pin_is_load $pin]} continue
    set net [slew_pin_net $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
    set term [slew_pin_term $pin]
    # A partition's pins keep the limit of its own view, which the
    # design's lowered limit would override here.
    if {![string match *dbBTerm $term] && [[[$term getInst] getMaster] isBlock]} continue
    set net_name [get_full_name $net]
    dict set db_nets $net_name $db_net
    dict lappend slow_loads $net_name [list $name $term $slew]
  }
  dict for {net_name loads} $slow_loads {
    set net [dict get $db_nets $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        error "slew repeater: net $net_name has no driver"
      }
      lassign [slew_term_xy [lindex $bterms 0]] driver_x driver_y
    } else {
      lassign [slew_term_xy $driver] driver_x driver_y
    }
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    set worst 0.0
    foreach load $loads {
      lassign $load name term slew
      lassign [slew_term_xy $term] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins $name
      set worst [expr {max($worst, $slew)}]
    }
    set centre_x [expr {$sum_x / [llength $load_pins]}]
    set centre_y [expr {$sum_y / [llength $load_pins]}]
    # A net that the resizer refuses is reported and left to the repair
    # below and to the sign-off's slew check.
    if {[catch {insert_buffer -load_pins $load_pins -buffer_cell $slew_repeater_cell \
      -buffer_name eco_slew_repeater -net_name eco_slew_repeater_net} buffer]} {
      append_report [format "slew repeater: %s has %d loads over 280 ps at SS (worst %.1f ps); no repeater: %s" \
        $net_name [llength $load_pins] $worst $buffer]
      continue
    }
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL"} {
      error "slew repeater: the buffer inserted for $net_name is not in the database"
    }
    set x [expr {($driver_x + $centre_x) / 2.0}]
    set y [expr {($driver_y + $centre_y) / 2.0}]
    set box [$buffer getBBox]
    $buffer setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $buffer setPlacementStatus PLACED
    global_connect
    # Not marked do-not-touch: repair_design stops (RSZ-3006) on a net
    # whose load is a do-not-touch cell (run 14's first round).
    append_report [format "slew repeater: %s has %d loads over 280 ps at SS (worst %.1f ps); %s stands halfway to their centre, %.1f um from the driver" \
      $net_name [llength $load_pins] $worst [$buffer getName] \
      [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / 2.0 / $microns}]]
  }

  if {$mode eq "func"} {
    # clock gates whose enable misses setup
    source flow/rip/gate_delay.tcl
    foreach line [delay_early_gates {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L} 20] {
      append_report $line
    }
  }

  # parasitics for repair
  # Repair times a net that it changes on the placement's estimate; with no
  # estimate set it used wire-load models, and the stage's run 10 left
  # buffers driving 200 um of wire (555 ps of slew at SS) and hold 10 ps
  # worse once routed. The estimate replaces every net's parasitics, so the
  # extracted ones of the routed database are read over it again: an
  # unchanged net keeps its extracted wire. Set here, after the clock and
  # gate changes above; set before them, the session stopped with EST-0104
  # (inconsistent parasitics state). The global route's own estimate is
  # refused once guides are read (GRT-0008).
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $rip_build/$extracted.spef
  }

  # repair
  if {$mode eq "func"} {
    # The test controls are constant in func; their nets are buffered with
    # the case analysis lifted, as in the global-route stage.
    unset_dont_use [get_lib_cells SDFH*]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    append_report [timing_summary "after electrical repair (changed nets on global routes)"]
    # No buffer is removed here. Removing one merges the global routes of
    # its input and output nets at the buffer's pin. On the routes loaded
    # from the detailed route's guides the router can find no segment that
    # ends there: the first round on the database of the release build of
    # 26 December stopped at its first move with GRT-0703 ("No segment was
    # found in the routing that connects to the pin position").
    repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin 10
    append_report [timing_summary "after setup and hold repair (changed nets on global routes)"]
  } else {
    # The nets of functional paths near their setup limit are held from
    # the hold repair (listed by the extraction above), and a change to one
    # of them stops the stage. A slew repeater above may have split one, so
    # they are compared with their pins from here on.
    set file [open $protected_file]
    set protected [lsearch -all -inline -not -exact [split [read $file] \n] {}]
    close $file
    set protected_pins [dict create]
    foreach name $protected {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$protected_file: net $name is not in the database"
      }
      dict set protected_pins $name [net_pins $net]
      $net setDoNotTouch 1
    }
    append_report "functional nets left alone: [llength $protected] (setup under $func_guard ps at SS)"
    # Shift times every input from the core registers' mean clock arrival,
    # and the AXI registers, behind the divider's gate and its delay
    # buffers, are clocked about 120 ps later: on run 15's routed top the
    # AXI inputs missed hold by up to 47.4 ps at SS in shift, while the
    # functional SDC, which times them against the AXI clock, saw none of
    # it. Shift's 10 ns period leaves setup no concern here; the delay that
    # this adds on the AXI inputs is checked in func by sign-off.
    repair_timing -hold -hold_margin 10
    append_report [timing_summary "after hold repair in shift (changed nets on global routes)"]
    foreach name $protected {
      set net [$block findNet $name]
      if {$net eq "NULL" || [net_pins $net] ne [dict get $protected_pins $name]} {
        error "shift hold repair changed the functional net $name"
      }
      $net setDoNotTouch 0
    }
  }

  # legalization of the changed cells: every other cell is locked for it
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # changed cells and nets
  set changes {}
  set touched [dict create]
  foreach name $reroute {
    dict set touched $name [$block findNet $name]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
      lappend changes "  added $name $master"
    } else {
      lassign [dict get $cells_before $name] old_master old_location old_orient
      if {$old_master ne $master} {
        lappend changes "  resized $name $old_master -> $master"
      } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        lappend changes "  moved $name $master"
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      lappend changes "  removed $name [lindex $pins 0]"
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $partition setType CORE
  global_route -end_incremental -congestion_report_file $rip_build/reports/${label}_congestion.rpt
  $partition setType BLOCK

  global_connect
  check_supplies
  # Endpoints behind the scan muxes' functional inputs are untimed in
  # shift, so the constrained-endpoint check belongs to the functional
  # rounds.
  if {$mode eq "func"} {
    check_constrained
  }
  append_report "changes: [llength $changes] cells, [dict size $touched] nets routed again ([llength $reroute] clock nets)"
  append_report [cell_figures]
  append_report [join [lsort $changes] \n]
  write_db $rip_build/$repaired.odb
  exit 0
}

if {$step eq "route"} {
  # Detailed route of the nets without wires, in a session of its own.
  # A net that the router stops on for a pin without access point
  # (DRT-1231) is unrouted too, and the make rule starts this session
  # again (exit code 3).
  set input_db $rip_build/$repaired.odb
  set corners SS
  source flow/rip/load.tcl
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $rip_build/reports/${label}_drc.rpt \
    -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "detailed route stopped: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "DRT-1231 at $pin, whose net [$net getName] is already unrouted"
    }
    odb::dbWire_destroy [$net getWire]
    write_db $rip_build/$repaired.odb
    append_report "detailed route stopped with DRT-1231 at $pin, net [$net getName] unrouted for the next round"
    exit 3
  }
  set file [open $rip_build/reports/${label}_drc.rpt]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  append_report "detailed route of the changed nets: $markers violations left by the router"
  if {$markers > 0} {
    write_db $rip_build/${routed}_unchecked.odb
    error "$markers detailed-route violations (see $rip_build/reports/${label}_drc.rpt)"
  }
  if {![design_is_routed]} {
    error "unrouted nets after detailed routing"
  }
  write_db $rip_build/$routed.odb
  exit 0
}

error "RIP_ECO_STEP is $step, not extract, repair or route"
