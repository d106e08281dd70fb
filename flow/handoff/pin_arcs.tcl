# Pins of the top's Liberty without a timing arc

# Every other pin must have an arc, and every pin here must have none.
set pins_without_arcs {
  test_mode "held at 0 in func, where the views are written"
  scan_en "held at 0 in func, where the views are written"
  s_axi_awaddr[1] "byte address bit, not connected"
  s_axi_awaddr[0] "byte address bit, not connected"
  s_axi_araddr[1] "byte address bit, not connected"
  s_axi_araddr[0] "byte address bit, not connected"
  s_axi_bresp[0] "tied to 0 (OKAY or SLVERR)"
  s_axi_rresp[0] "tied to 0 (OKAY or SLVERR)"
  VDD "supply"
  VSS "supply"
}

# A pin has an arc if a timing group sits in its pin group or names it as
# related_pin. Returns the count of pins with an arc.
proc check_pin_arcs {lib allowed} {
  set file [open $lib]
  set text [read $file]
  close $file

  set pins {}
  set timed {}
  set pin ""
  set depth 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      lappend pins $name
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
      dict set timed $pin 1
    }
    if {[regexp {related_pin\s*:\s*"([^"]*)"} $line -> related]} {
      foreach name $related { dict set timed $name 1 }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  if {![llength $pins]} {
    error "$lib: no pin groups"
  }

  set bare {}
  set stale {}
  foreach name $pins {
    set listed [dict exists $allowed $name]
    if {[dict exists $timed $name]} {
      if {$listed} { lappend stale "$name has an arc" }
    } elseif {!$listed} {
      lappend bare $name
    }
  }
  dict for {name reason} $allowed {
    if {$name ni $pins} { lappend stale "$name is not a pin" }
  }
  set tail [file tail $lib]
  if {[llength $bare]} {
    error "$tail: [llength $bare] pins without a timing arc and not listed: [join [lrange $bare 0 19]][expr {[llength $bare] > 20 ? " ..." : ""}]"
  }
  if {[llength $stale]} {
    error "$tail: the list of pins without arcs is out of date: [join $stale {, }]"
  }
  return [expr {[llength $pins] - [dict size $allowed]}]
}
