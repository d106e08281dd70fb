# turret_port power grid commands, shared by the grid stage (flow/port/pdn.tcl)
# and the grid trials of the IR map (flow/ir/grid_trial.tcl), so that a trial
# maps the grid that the flow draws.
#
# M1 and M2 followpins, M5 pairs every 1.62 um, M6 straps that alternate VDD
# and VSS every 84 M6 tracks (5.376 um), each centred on a track of index
# 2 mod 3 (the top's free tracks, see flow/port/pdn.tcl).
namespace eval port_grid {
  # The flow's widths and pitch, in um
  variable m5_width 0.408
  variable m5_pitch 1.62
  variable m6_width 0.288
  # Cut columns of each M2-M5 via stack. A stack as wide as a 0.312 um M5
  # strap covers seven M3 tracks, and with such stacks under every strap the
  # partition's detailed route left 29 M3 violations after eleven passes.
  # Two columns keep the M3 and M4 shapes of the 0.12 um straps' stacks
  # (0.106 um wide); a tighter pitch of the pairs makes up for the narrower
  # stacks (grid trials in the runs record "Top level power grid", section
  # "Partition grid against its share").
  variable stack_columns 2
}

# Draw the grid with pdngen. Widths and pitch in um; columns 0 leaves the
# M2-M5 arrays as wide as the strap.
proc port_grid::draw {m5_width m5_pitch m6_width columns} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  set m6 [$tech findLayer M6]
  set tracks [[$block findTrackGrid $m6] getGridY]
  set core_bottom [[$block getCoreArea] yMin]
  for {set k 2} {$k < [llength $tracks]} {incr k 3} {
    if {[lindex $tracks $k] - $core_bottom >= 2 * $dbu} break
  }
  set m6_offset [expr {double([lindex $tracks $k] - $core_bottom) / $dbu - ($m6_width - 0.16) / 2}]

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {5.376 - $m6_width}] \
    -pitch 10.752 -offset $m6_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  # Via arrays at a cut pitch that keeps the deck's spacing, as at the top
  if {$columns > 0} {
    add_pdn_connect -grid core -layers {M2 M5} -cut_pitch 0.078 -max_columns $columns
  } else {
    add_pdn_connect -grid core -layers {M2 M5} -cut_pitch 0.078
  }
  add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
  pdngen
}

# Widths in um of the M3 shapes in the grid's via stacks, with their counts,
# as {width count ...}: the router's view of what the stacks close on M3.
proc port_grid::m3_stack_widths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set widths {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        foreach shape [[$box getBlockVia] getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M3"} continue
          incr widths([format %.3f [expr {double([$shape getDX]) / $dbu}]])
        }
      }
    }
  }
  set result {}
  foreach width [lsort -real [array names widths]] {
    lappend result $width $widths($width)
  }
  return $result
}
