# Clock gates whose enable misses setup: a faster gate, then useful skew
#
# The RTL's clock gate is the kit's ICGx1 in RVT, whose enable needs about
# 50 ps of setup at SS; its SLVT twin, on the same footprint, needs about
# 30 ps. A gate whose enable misses is first swapped to that twin (the
# SLVT share moves by a cell per gate).
#
# A clock gate's clock pin is reached ahead of its registers (about 80 ps at
# SS on the top), so an enable that comes late from an input, such as the
# credit error gate's from the credit-return inputs, has that much less
# time than a register would. A buffer at the gate's clock pin moves the gate
# and its registers later together. Buffers are added one at a time while
# the enable misses, and only while the gate's latest register stays within
# the limit given (20 ps in the repair stage) of the mean clock arrival of
# the top's registers. The specification allows a port register 50 ps from
# the mean of the port registers, the partitions' among them, which stood
# 31 ps below the top registers' mean on the routed top (sign-off run of the
# repair stage's first version, which used 40 ps here and put the remote
# congestion registers 50.5 ps from it). Each step tries the buffer cells in the
# order given (most delay first) and keeps the first whose measured arrival
# stays within the limit; one that goes over is taken out again. Hold repair
# follows in the stage that sources this file.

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

# Takes out a delay buffer again: the gate's clock pin goes back to the
# buffer's input net.
proc remove_gate_buffer {buffer gate_pin} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set name [$buffer getName]
  $gate_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $gate_pin connect $input_net
  if {[$block findInst $name] ne "NULL"} {
    error "gate delay: buffer $name is still in the design"
  }
}

# Returns the report lines. buffers: the cells that a step may use, most
# delay first.
proc delay_early_gates {buffers limit_ps} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival]
  set lines [list [format "gate delay: top registers' mean clock arrival %.1f ps at SS" $mean]]
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set before $slack
    set master [get_property $gate ref_name]
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} {
      replace_cell $gate [lindex [get_lib_cells $fast] 0]
      if {[get_property $gate ref_name] ne $fast} {
        error "gate delay: $name is still [get_property $gate ref_name], not $fast"
      }
      set slack [get_property $enable slack_max]
      lappend lines [format "gate delay: %s %s -> %s, enable %.1f -> %.1f ps" \
        $name $master $fast $before $slack]
    }
    set sinks [gated_sinks $gate]
    set gate_pin [[$block findInst $name] findITerm CLK]
    set used {}
    while {$slack < 0 && [llength $used] < 3} {
      set placed ""
      foreach cell $buffers {
        # The net's name differs from the buffer's: with one base name both
        # got the same suffix, which the netlist simulators refuse.
        set buffer [insert_buffer -load_pins [list $name/CLK] -buffer_cell $cell \
          -buffer_name eco_gate_delay -net_name eco_gate_delay_clk]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$buffer eq "NULL"} {
          error "gate delay: the buffer inserted at $name/CLK is not in the database"
        }
        if {[latest_arrival $sinks] - $mean <= $limit_ps} {
          set placed $cell
          break
        }
        remove_gate_buffer $buffer $gate_pin
      }
      if {$placed eq ""} break
      lappend used $placed
      set slack [get_property $enable slack_max]
    }
    lappend lines [format "gate delay: %s enable %.1f -> %.1f ps with %d buffers (%s), %d registers, latest at %.1f ps" \
      $name $before $slack [llength $used] [join $used {, }] [llength $sinks] [latest_arrival $sinks]]
  }
  # The delay buffers get their supplies here, since global_connect skips
  # cells marked do-not-touch, and are then clock tree cells that repair
  # leaves as they are.
  global_connect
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
