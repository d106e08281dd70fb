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
