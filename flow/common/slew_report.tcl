# Pins over the slew limit, read from the timer's report, for the repair
# stages that act on them (partition and top repair on the routed
# database, the top's threshold swaps).
#
# report_check_types names a top-level port by the port's name alone, which
# get_pins does not find: an output port that a net drives over the limit
# is a load of that net like any cell input. Each entry is resolved to the
# timer's pin (a cell pin or the port's top-level pin) and the database's
# terminal. A line that reads as a violation but does not parse, and a name
# that is neither a pin nor a port, stop the stage.

# {name pin slew} for each pin over the limit at the corner
proc slew_violations {corner} {
  with_output_to_variable text [list report_check_types -max_slew -corner $corner -violators]
  return [slew_parse $text "at $corner"]
}

# {name pin slew} for each violation line of a report_check_types text
proc slew_parse {text where} {
  set entries {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name slew]} {
      error "slew report $where: unparsed line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        error "slew report $where: $name is neither a pin nor a port"
      }
      set pin [sta::get_port_pin_error "slew report" $name]
    }
    lappend entries [list $name $pin $slew]
  }
  return $entries
}

# the timer's net of a pin or of a port's top-level pin
proc slew_pin_net {pin} {
  if {[get_property $pin is_port]} {
    return [[$pin term] net]
  }
  return [get_nets -of_objects $pin]
}

# a load of its net: a cell input or an output port
proc slew_pin_is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "output"}]
  }
  return [expr {$direction eq "input"}]
}

# the database's terminal: an instance terminal or a block terminal
proc slew_pin_term {pin} {
  if {[get_property $pin is_port]} {
    set term [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL"} {
    error "slew report: [get_full_name $pin] has no terminal in the database"
  }
  return $term
}

# the database's coordinates of a terminal: the pin's mean position, or
# the centre of a port's first pin shape
proc slew_term_xy {term} {
  if {[string match *dbBTerm $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    error "slew report: [[$term getInst] getName]/[[$term getMTerm] getName] has no position"
  }
  return [list $x $y]
}
