# turret_port repair on the routed database, in three sessions
# (PORT_ECO_STEP) and two rounds (PORT_ECO_ROUND):
#   extract  parasitics of the round's routed database
#   repair   slew, setup and hold at SS and FF on those parasitics, the
#            changed cells legalized and their nets given global routes
#   route    detailed route of the changed nets
#
# Why: the first routed partition of the repaired allocation RTL read, in
# sign-off, -5.0 ps setup at SS from cfg_addr[0] through a 47-load net into
# u_port_regs.cfg_rdata[3], -0.1 ps at the output xd_flit[94], and 31 pins
# over the 320 ps slew limit at SS (44 at FF, among them the scan enable at
# the group table's clock gates), where the global route's repair had left
# -5.1 ps and no slew miss on its estimate. The final stage's threshold
# swaps keep the interface's cells and found nothing to swap.
#
# The second round repairs what the first round's route costs. A resized
# cell's nets are routed again whole, and on the build of the starvation
# watch's repair the first round read +10.1 ps at SS on its estimates and
# the final database -22.9 ps, from gnt_sel through a 35-load buffer net
# that the round had routed again. Round 1 reads build/port/droute.odb and
# writes build/port/eco.odb, round 2 reads that and writes
# build/port/eco2.odb, each session with files of its own under the
# round's prefix.
source flow/common/stage.tcl
set step $::env(PORT_ECO_STEP)
set round $::env(PORT_ECO_ROUND)
if {$round == 1} {
  set input build/port/droute.odb
  set prefix build/port/eco
} elseif {$round == 2} {
  set input build/port/eco.odb
  set prefix build/port/eco2
} else {
  error "PORT_ECO_ROUND is $round, not 1 or 2"
}
set report $prefix.rpt

proc append_report {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

if {$step eq "extract"} {
  # A session of its own: extraction drops the router's patches from the
  # wires that it reads, so no database is written here.
  file delete ${prefix}_repaired.odb $prefix.odb
  load_stage $input
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef ${prefix}_extracted.spef
  exit 0
}

if {$step eq "repair"} {
  load_stage_corners $input
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-M6 -clock M4-M6
  foreach corner {SS FF} {
    read_spef -corner $corner ${prefix}_extracted.spef
  }
  # The port delays count from the registers' mean clock arrival, which
  # the SDC measures when it is read: read after the extracted wires.
  set ::clock_tree_built 1
  read_constraints flow/port/func.sdc
  set_propagated_clock [all_clocks]
  # pins over the slew limit at a corner, counted in the timer's report
  # with_output_to_variable runs its body in a scope of its own, so the
  # command is given with the corner already in it; written with $corner
  # inside braces, the first version of this stage read no pin at all.
  proc slew_misses {corner} {
    with_output_to_variable text [list report_check_types -max_slew -corner $corner -violators]
    return [regexp -all {\(VIOLATED\)} $text]
  }
  proc timing_line {label} {
    return [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit at SS and %d at FF" \
      $label [worst_slack -max -corner SS] [worst_slack -min -corner FF] [slew_misses SS] [slew_misses FF]]
  }
  set file [open $report w]
  puts $file "turret_port repair on the routed database, round $round"
  close $file
  append_report [timing_line "before repair, extracted parasitics of $input"]

  # global routes
  # The global router skips nets that are already routed, so the detailed
  # route's guides are loaded as its routes, their M1 boxes dropped (the
  # router, held to M2 and up, reads them as a segment that is neither
  # horizontal nor vertical; the top's repair stage met GRT-0265 there).
  write_guides ${prefix}_all.guide
  set all_guides [open ${prefix}_all.guide]
  set guides [open $prefix.guide w]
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
  file delete ${prefix}_all.guide
  puts "guides: $dropped M1 boxes dropped"
  read_guides $prefix.guide
  global_route -start_incremental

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

  # data nets near the slew limit on their extracted wires
  # repair_design times the nets that it changes on the placement's
  # estimate, which follows the pins' bounding box, and does not see a net
  # that the router took the long way. Here the loads of a data net that
  # see more than 280 ps at SS or FF on the extracted wires, cell inputs
  # and output ports alike, get a repeater halfway between the net's driver
  # and their centre. The limit is lowered for the query alone and lifted
  # after it.
  source flow/common/slew_report.tcl
  set slow_loads [dict create]
  set db_nets [dict create]
  set load_terms [dict create]
  set_max_transition 280 [current_design]
  foreach corner {SS FF} {
    foreach entry [slew_violations $corner] {
      lassign $entry name pin slew
      if {![slew_pin_is_load $pin]} continue
      set net [slew_pin_net $pin]
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
      set net_name [get_full_name $net]
      dict set db_nets $net_name $db_net
      dict set load_terms $name [slew_pin_term $pin]
      if {![dict exists $slow_loads $net_name $name] || [dict get $slow_loads $net_name $name] < $slew} {
        dict set slow_loads $net_name $name $slew
      }
    }
  }
  set_max_transition 100000 [current_design]
  set slew_repeater_cell BUFx4f_ASAP7_75t_L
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
    set worst 0.0
    dict for {name slew} $loads {
      lassign [slew_term_xy [dict get $load_terms $name]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, $slew)}]
    }
    set count [dict size $loads]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    # A net that the resizer refuses is reported and left to repair_design
    # below and to the sign-off's slew check.
    if {[catch {insert_buffer -load_pins [dict keys $loads] -buffer_cell $slew_repeater_cell \
      -buffer_name eco_slew_repeater -net_name eco_slew_repeater_net} buffer]} {
      append_report [format "slew repeater: %s has %d loads over 280 ps (worst %.1f ps); no repeater: %s" \
        $net_name $count $worst $buffer]
      continue
    }
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL"} {
      error "slew repeater: the buffer inserted for $net_name is not in the database"
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {round(($driver_x + $centre_x) / 2.0 - [$box getDX] / 2.0)}] \
      [expr {round(($driver_y + $centre_y) / 2.0 - [$box getDY] / 2.0)}]
    $buffer setPlacementStatus PLACED
    global_connect
    append_report [format "slew repeater: %s has %d loads over 280 ps (worst %.1f ps); %s stands halfway to their centre, %.1f um from the driver" \
      $net_name $count $worst [$buffer getName] \
      [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / 2.0 / $microns}]]
  }

  # parasitics for repair
  # Repair times a net that it changes on the placement's estimate. The
  # estimate replaces every net's parasitics, so the extracted ones are
  # read over it again: an unchanged net keeps its extracted wire.
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner ${prefix}_extracted.spef
  }

  # repair
  # The test controls are constant in func; their nets are buffered with
  # the case analysis lifted, as in the global-route stage. No buffer is
  # removed: on routes loaded from guides the router finds no segment that
  # ends at a removed buffer's pin (GRT-0703 in the top's repair stage).
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  append_report [timing_line "after electrical repair (changed nets on estimates)"]
  repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin 10
  append_report [timing_line "after setup and hold repair (changed nets on estimates)"]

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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # changed cells and nets, whose wires are removed for the route
  set changes {}
  set touched [dict create]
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
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

  global_connect
  check_supplies
  check_constrained
  append_report "changes: [llength $changes] cells, [dict size $touched] nets routed again"
  append_report [join [lsort $changes] \n]
  report_stage $report
  write_db ${prefix}_repaired.odb
  exit 0
}

if {$step eq "route"} {
  # Detailed route of the nets without wires. A net that the router stops
  # on for a pin without access point (DRT-1231) is unrouted too, and the
  # make rule starts this session again (exit code 3).
  load_stage ${prefix}_repaired.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M6 -clock M4-M6
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1} message]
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
    write_db ${prefix}_repaired.odb
    append_report "detailed route stopped with DRT-1231 at $pin, net [$net getName] unrouted for the next session"
    exit 3
  }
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

error "PORT_ECO_STEP is $step, not extract, repair or route"
