# Useful skew at clock gates whose enable misses setup
#
# A clock gate's clock pin is reached ahead of its registers (about 80 ps at
# SS on the top), so an enable that comes late from an input, such as the
# credit error gate's from the credit-return inputs, has that much less
# time than a register would. A buffer at the gate's clock pin moves the gate
# and its registers later together. Buffers are added one at a time while
# the enable misses, and only while the gate's latest register stays within
# 40 ps of the mean clock arrival of the top's registers, inside the
# specification's 50 ps port skew. Hold repair follows in the stage that
# sources this file.

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach cell [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*"] {
    set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "gate delay: no register clock arrival to take a mean of"
  }
  return [expr {$sum / $count}]
}

# clock pins of the registers behind a clock gate, through buffers
proc gated_sinks {gate} {
  set frontier [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  set sinks {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# Returns the report lines. step_ps is the delay that one buffer adds,
# taken at SS; the check of the limit uses it before each insertion.
proc delay_early_gates {buffer step_ps limit_ps} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival]
  set lines [list [format "gate delay: top registers' mean clock arrival %.1f ps at SS" $mean]]
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set sinks [gated_sinks $gate]
    set before $slack
    set added 0
    while {$slack < 0 && $added < 3} {
      set latest [latest_arrival $sinks]
      if {$latest + $step_ps - $mean > $limit_ps} break
      set buffer_name [insert_buffer -load_pins [list $name/CLK] -buffer_cell $buffer \
        -buffer_name eco_gate_delay -net_name eco_gate_delay]
      incr added
      set slack [get_property $enable slack_max]
    }
    lappend lines [format "gate delay: %s enable %.1f -> %.1f ps with %d buffers, %d registers, latest at %.1f ps" \
      $name $before $slack $added [llength $sinks] [latest_arrival $sinks]]
  }
  # The delay buffers are clock tree cells: repair leaves them as they are.
  foreach inst [$block getInsts] {
    if {[string match eco_gate_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setSigType CLOCK }
      }
    }
  }
  return $lines
}
