# Threshold-voltage swaps on a routed database
#
# The kit's three flavours of a cell (names ending _R, _L and _SL) share
# their outline and pin shapes and differ only in the threshold implant,
# so a swap between them keeps every wire. Each swap is checked for that
# before it is made.

# The twin of master name in flavour (R, L or SL), or "" if it has none.
proc vt_twin {master flavour} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# The outline and every pin shape of a master, as a list
proc master_footprint {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "footprint check: no master $name"
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Stops unless the two masters have the same outline and pin shapes.
proc check_same_footprint {from to} {
  if {[master_footprint $from] ne [master_footprint $to]} {
    error "footprint check: $from and $to differ in outline or pin shapes"
  }
}

# Swaps a cell (an OpenSTA instance) to the master given, in the database
# and the timer.
proc swap_vt {cell master} {
  set old [get_property $cell ref_name]
  check_same_footprint $old $master
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  if {[get_property $cell ref_name] ne $master} {
    error "threshold swap: [get_full_name $cell] is still [get_property $cell ref_name], not $master"
  }
}

# Cells of the design in each flavour, without fill, taps and the partitions
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match DECAP* [$master getName]]} continue
    set flavour [vt_flavour [$master getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Setup swaps on a routed database, as a procedure
#
# The names below carry a vt_ prefix; the session has the parasitics and
# constraints loaded, with the corners named for setup and hold.

# timer instance of each cell name that vt_path_cells returned
set ::vt_cell_of [dict create]

# Data cells of a path: no ports, hardened blocks, clock gates, cells that
# drive a clock net or that repair may not touch.
proc vt_path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::vt_cell_of $name]} {
      if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {$clock_driver} continue
    dict set ::vt_cell_of $name $cell
    lappend cells $name
  }
  return $cells
}

# hold slack of every endpoint below zero at the corner
proc vt_hold_slacks {corner} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

# hold endpoints below zero that are new or worse than before, with their
# worst paths' cells
proc vt_hold_losses {before corner} {
  set lost [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $before $pin] && $slack >= [dict get $before $pin] - 0.1} continue
    dict set lost $pin [vt_path_cells $path_end]
  }
  return $lost
}

# Each endpoint under the margin (ps) at the setup corner takes its worst
# path's RVT and LVT data cells to SLVT. A swap that leaves an endpoint at
# the hold corner below zero, or lower than it was, is undone and not tried
# again. Cells named in the list keep are left alone. The procedure log
# takes one line a pass. Returns a dict of the swapped cells' names and
# their masters before; ::vt_frozen holds the cells left alone (kept, or
# undone for hold).
proc vt_setup_swaps {setup_corner hold_corner margin max_passes log {keep {}}} {
  set frozen [dict create]
  foreach name $keep { dict set frozen $name 1 }
  set swapped [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # A path is read in full before the next search or the first swap,
    # either of which invalidates it.
    set hold_before [vt_hold_slacks $hold_corner]
    set ends [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set end_count [llength $ends]
    set candidates {}
    foreach path_end $ends {
      lappend candidates {*}[vt_path_cells $path_end]
    }
    set this_pass [dict create]
    foreach name $candidates {
      if {[dict exists $frozen $name] || [dict exists $this_pass $name]} continue
      set cell [dict get $::vt_cell_of $name]
      set master [get_property $cell ref_name]
      if {[vt_flavour $master] ni {R L}} continue
      set twin [vt_twin $master SL]
      if {$twin eq ""} continue
      swap_vt $cell $twin
      dict set this_pass $name $master
    }
    if {![dict size $this_pass]} {
      $log [format "setup pass %d: %d endpoints under %.1f ps, no cell left to swap" $pass $end_count $margin]
      break
    }
    set undone 0
    dict for {pin cells} [vt_hold_losses $hold_before $hold_corner] {
      foreach name $cells {
        if {![dict exists $this_pass $name]} continue
        swap_vt [dict get $::vt_cell_of $name] [dict get $this_pass $name]
        dict unset this_pass $name
        dict set frozen $name 1
        incr undone
      }
    }
    dict for {name master} $this_pass {
      if {![dict exists $swapped $name]} { dict set swapped $name $master }
    }
    $log [format "setup pass %d: %d endpoints under %.1f ps, %d cells to SLVT, %d undone for hold; worst setup %.1f ps at %s, hold %.1f ps at %s" \
      $pass $end_count $margin [expr {[dict size $this_pass] + $undone}] $undone \
      [worst_slack -max -corner $setup_corner] $setup_corner [worst_slack -min -corner $hold_corner] $hold_corner]
    if {![dict size $this_pass]} break
  }
  set ::vt_frozen $frozen
  return $swapped
}
