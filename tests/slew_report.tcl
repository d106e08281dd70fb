# The repair stages' reading of the slew report (flow/common/slew_report.tcl)
# on the small slew case, at both corners: every name that the report lists
# must resolve to a pin, and the loads of each net (cell inputs and output
# ports) must come out as expected, each with its database terminal and a
# position. Run from the repository root; exits 1 on a miss.
source flow/common/stage.tcl
source flow/common/slew_report.tcl
source tests/cases/slew_ports.tcl

# net -> loads over 30 ps, in the small case at both corners
set expected [dict create a {u1/A} n1 {u2/A z} y {y}]
set failed 0
foreach corner {SS FF} {
  set loads [dict create]
  set others {}
  foreach entry [slew_violations $corner] {
    lassign $entry name pin slew
    set net [slew_pin_net $pin]
    set term [slew_pin_term $pin]
    lassign [slew_term_xy $term] x y
    if {![slew_pin_is_load $pin]} {
      lappend others $name
      continue
    }
    if {[get_property $pin is_port] && [$term getNet] ne [sta::sta_to_db_net $net]} {
      puts "FAIL $corner: output port $name is not read as its net's block terminal"
      set failed 1
    }
    dict lappend loads [get_full_name $net] $name
  }
  set got [dict create]
  foreach net [lsort [dict keys $loads]] {
    dict set got $net [lsort [dict get $loads $net]]
  }
  if {$got ne $expected} {
    puts "FAIL $corner: loads over the limit by net are '$got', expected '$expected'"
    set failed 1
  } elseif {[lsort $others] ne {a u1/Y u2/Y}} {
    puts "FAIL $corner: drivers over the limit are '[lsort $others]', expected 'a u1/Y u2/Y'"
    set failed 1
  } else {
    puts "ok   $corner: loads by net $got; drivers $others"
  }
}

# The repair stage buffers a net's slow loads with insert_buffer: an output
# port among them must end up driven by the new buffer.
insert_buffer -load_pins {u2/A z} -buffer_cell BUFx4f_ASAP7_75t_R \
  -buffer_name eco_slew_repeater -net_name eco_slew_repeater_net
set block [ord::get_db_block]
set z_net [[$block findBTerm z] getNet]
set z_driver ""
foreach iterm [$z_net getITerms] {
  if {[$iterm isOutputSignal]} { set z_driver [[$iterm getInst] getName] }
}
set u2_net [[[$block findInst u2] findITerm A] getNet]
if {![string match eco_slew_repeater* $z_driver] || $u2_net ne $z_net} {
  puts "FAIL: after insert_buffer, z is driven by '$z_driver' and u2/A is on [$u2_net getName], not the repeater's net [$z_net getName]"
  set failed 1
} else {
  puts "ok   repeater: $z_driver drives z and u2/A on [$z_net getName]"
}
exit $failed
