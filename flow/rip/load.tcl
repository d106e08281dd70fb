# Libraries, database and constraints for a stage; the stage sets input_db first

set platform_dir $::env(PLATFORM_DIR)
set rip_build $::env(RIP_BUILD)
set port_views $::env(PORT_VIEWS)

# The slow corner alone up to placement. From the clock tree on, a stage
# sets corners to {SS FF} before it sources this file, so that setup and
# hold are repaired at both.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# the stage's mode: the functional SDC unless RIP_SDC names another
set sdc_file [expr {[info exists ::env(RIP_SDC)] ? $::env(RIP_SDC) : "flow/rip/func.sdc"}]

# the three Vt flavours of the synthesis and the partition's view
# In shift every clock gate's test enable is held at 1, under which the
# kit's clock-gate arcs pass no edge in OpenSTA: the gated registers, and
# the AXI registers behind the divider's gate with them, went untimed in
# the shift sessions (run 15's shift hold stage and repair rounds saw
# none of the AXI inputs' hold misses that sign-off found). Shift
# sessions read the sequential libraries from copies without that
# condition (flow/common/liberty.tcl). In func the enables are not
# constant, the condition decides nothing, and the kit's files are read.
source flow/common/liberty.tcl
set shift_session [expr {[file tail $sdc_file] eq "shift.sdc"}]
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The kit's FF SIMPLE_RVT file of 211120 is a link to a later one, so
      # each group is read from one file.
      set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]] 0]
      if {$group eq "SEQ" && $shift_session} {
        set lib [clock_gate_liberty $lib $rip_build/liberty]
      }
      read_liberty {*}$scene $lib
    }
  }
  read_liberty {*}$scene $port_views/turret_port_[string tolower $corner].lib
}

read_db $input_db

# A constraint that matches nothing stops the stage.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no .* matched).*$} $sdc_messages problem]} {
  error "$sdc_file: $problem"
}

# the platform's bars, and DFFHQx4, which has no scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Every endpoint must be timed by some clock.
proc check_constrained {} {
  with_output_to_variable report { check_setup -unconstrained_endpoints }
  if {[regexp -line {^.*unconstrained endpoint.*$} $report problem]} {
    error "timing check: $problem"
  }
}

# Every supply pin of every instance must sit on its supply net.
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    set types [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}]
    if {"POWER" ni $types || "GROUND" ni $types} {
      error "supply check: [$inst getName] ([[$inst getMaster] getName]) has no supply pins"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$floating > 0} {
    error "supply check: $floating supply pins are not on their net"
  }
}

# Signals across the spine: nets whose pins lie on both sides of a cut
# line with a pin in the spine. Crossbar outputs, which leave the spine
# over the partitions, are counted apart.
proc report_spine_cuts {} {
  set block [ord::get_db_block]
  set west [[$block findInst u_port0] getBBox]
  set east [[$block findInst u_port4] getBBox]
  set spine_left [$west xMax]
  set spine_right [$east xMin]
  set cuts [list [[[$block findInst u_port0] getBBox] yMax]]
  for {set row 1} {$row < 4} {incr row} {
    set above [[$block findInst u_port[expr {$row - 1}]] getBBox]
    set below [[$block findInst u_port$row] getBBox]
    lappend cuts [expr {([$above yMin] + [$below yMax]) / 2}]
  }
  lappend cuts [[[$block findInst u_port3] getBBox] yMin]
  set spine [lrepeat [llength $cuts] 0]
  set trunks [lrepeat [llength $cuts] 0]
  set outputs [lrepeat [llength $cuts] 0]
  set trunk [expr {[[[$block findInst u_port0] getBBox] getDY] / 3}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set ys {}
    set inside 0
    set south 0
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[regexp {^xo\d_(valid|vc|port|flit)} [$bterm getName]]} { set south 1 }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend ys $y
      if {$x > $spine_left && $x < $spine_right} { set inside 1 }
    }
    if {[llength $ys] < 2 || !$inside} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
      set y [lindex $cuts $cut]
      if {$low < $y && $high > $y} {
        if {$south} {
          lset outputs $cut [expr {[lindex $outputs $cut] + 1}]
        } else {
          lset spine $cut [expr {[lindex $spine $cut] + 1}]
          if {$high - $low >= $trunk} { lset trunks $cut [expr {[lindex $trunks $cut] + 1}] }
        }
      }
    }
  }
  for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
    puts [format "spine cut %d at y = %.1f um: %d nets in the spine, %d of them over a third of a row, %d crossbar output bits" \
      $cut [ord::dbu_to_microns [lindex $cuts $cut]] [lindex $spine $cut] [lindex $trunks $cut] [lindex $outputs $cut]]
  }
}

# Crossbar output j: its output registers (those that drive the xo<j>
# ports, through buffers) and their combinational fan-in, back to other
# registers and the partitions.
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDFH* $name]}]
}

# Registers and their combinational fan-in, back to other registers, clock
# gates and the partitions.
proc fanin_cone {registers} {
  set seen [dict create]
  set queue {}
  foreach inst $registers {
    dict set seen [$inst getName] 1
    lappend queue [[$inst findITerm D] getNet]
  }
  while {[llength $queue]} {
    set driver [driver_of [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$driver eq "" || [[$driver getMaster] isBlock] || [is_register $driver]} continue
    if {[dict exists $seen [$driver getName]]} continue
    if {[string match ICG* [[$driver getMaster] getName]]} continue
    dict set seen [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  return [dict keys $seen]
}

# Output registers of crossbar output j, with the buffers between them
# and the ports, as instance names
proc crossbar_registers {} {
  set result [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^xo(\d)_(valid|vc|port|flit)} [$bterm getName] -> output]} continue
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "" && ![[$driver getMaster] isBlock]} {
      dict lappend result $output [$driver getName]
      if {[is_register $driver]} break
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      set driver [driver_of $input]
    }
  }
  dict map {output cells} $result { lsort -unique $cells }
}

# Crossbar output j: its output registers and their combinational fan-in,
# back to other registers and the partitions
proc crossbar_cones {} {
  set block [ord::get_db_block]
  set result [dict create]
  dict for {output cells} [crossbar_registers] {
    set flops {}
    foreach name $cells {
      set inst [$block findInst $name]
      if {[is_register $inst]} { lappend flops $inst }
    }
    dict set result $output [lsort -unique [concat $cells [fanin_cone $flops]]]
  }
  return $result
}

# Registers of the RTL units whose names start with one of the prefixes,
# with their fan-in.
proc unit_cone {prefixes} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} { lappend registers $inst }
    }
  }
  return [fanin_cone $registers]
}

# Buffers from placement, the tree and repair join no fence, and the
# legalizer would push those that sit inside one out of it, up to 50 um
# away. Each joins the fence it stands in. Port buffers stand on their pins
# at the die edge, outside the rows, so a place is first brought inside the
# core.
proc join_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "buffers joined to their fences: $joined"
}

# Global routing resources, for the global route and for the placer's
# congestion estimate alike, so that the two agree. The cells' pins take
# much of M2. Over the partitions the abstract leaves every third M6 track
# and all of M7 to the top; the router reads the partition's thin M6
# blockages as no blockage at all, so the two tracks in three that they
# close are taken off by a region adjustment over each partition. M6 and M7
# get no adjustment elsewhere: with 0.25 on both, the rebuilt top's global
# route took the runs from the spine to the south register strip around the
# partitions through the channels and the east edge (430 um of wire on a net
# whose pins lie 105 um apart), and read -148.1 ps setup at SS before
# repair; with none, on the same placement, -83.5 ps and 9% less wire, with
# no overflow.
proc routing_resources {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M6 -adjustment 0.67
  }
}

# Worst setup and hold slack at each loaded corner, and setup TNS, in ps
proc timing_summary {label} {
  set line [format "%s: setup TNS %.1f ps" $label [total_negative_slack -max]]
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    append line [format ", %s setup %.1f hold %.1f" $corner \
      [worst_slack -max {*}$scene] [worst_slack -min {*}$scene]]
  }
  return $line
}

# Cells and cell area of the top, without taps and fill, and the share of
# the area outside the partitions that they take with taps and fill
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set used 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocked [expr {$blocked + $size}]
      continue
    }
    set used [expr {$used + $size}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $blocked}]
  format "cells %d, cell area %.1f um2, %.1f%% of the core outside the partitions with taps and fill" \
    $cells $area [expr {100 * $used / $free}]
}
