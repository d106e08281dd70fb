# Power grid: M1 and M2 rails in the spine, channels and strips, M7 straps
# joined to the rails and to the partitions' M6 supply pins, M8 and M9 mesh
# under the bump array

set input_db $::env(RIP_BUILD)/2_2_pins.odb
source flow/rip/load.tcl
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps
# Each rail has a strap every 5.4 um over the partition columns, and over
# the strips beside and below them, and every 10.8 um in the spine. The
# output registers and clock buffers in the south strip under the columns
# draw the most current per area of the die, and the drop there builds in
# the M1 and M2 rails and the M2-M7 stacks between straps. The narrow width
# and the spine's wider pitch leave M7, and M3 and M5 under the stacks, to
# the crossbar buses: a column keeps about 1,560 of its 1,740 M7 tracks.
set m7_width 0.16
set m7_offset 2.0
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set middle [expr {($core_left + $core_right) / 2}]
set west_edge $core_left
set east_edge $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
  if {$right < $middle} {
    set west_edge [expr {max($west_edge, $right)}]
  } else {
    set east_edge [expr {min($east_edge, $left)}]
  }
}

# The straps stand on a 2.7 um lattice, VSS and VDD alternating on every
# site over the columns and on every second site in the spine.
set regular {}
for {set k 0} {1} {incr k} {
  set x [format %.3f [expr {$core_left + $m7_offset + 2.7 * $k}]]
  if {$x + $m7_width / 2 > $core_right} break
  if {$x < $west_edge || $x >= $east_edge} {
    lappend regular [list $x [expr {$k % 2 ? "VDD" : "VSS"}]]
  } elseif {$k % 2 == 0} {
    lappend regular [list $x [expr {$k % 4 ? "VDD" : "VSS"}]]
  }
}
foreach strap $regular {
  lassign $strap x net
  add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch 1.0 -number_of_straps 1 \
    -offset [expr {$x - $core_left}]
}

# straps at the partition columns' edges
# A row that ends at a partition is fed from one side only, and the buffers
# in front of the partition pins draw the most current there. The spine
# width is no multiple of the pitch, and the mirrored column meets the
# pattern at another phase, so the regular straps miss some edges by up to
# 10 um. Each rail gets a strap within 1.5 um of every column edge, on the
# row side and over the partition, wherever the regular pitch leaves none.
set windows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
  # rows stop 1 um short of a partition
  lappend windows [list [expr {$left - 1.0}] -1] [list $left 1] [list $right -1] [list [expr {$right + 1.0}] 1]
}
set taken [lmap strap $regular {lindex $strap 0}]
foreach window [lsort -unique $windows] {
  lassign $window start inward
  foreach net {VDD VSS} {
    set covered 0
    foreach strap $regular {
      lassign $strap x strap_net
      set depth [expr {$inward * ($x - $start)}]
      if {$strap_net eq $net && $depth >= $m7_width / 2 && $depth <= 1.5} { set covered 1 }
    }
    if {$covered} continue
    set clear 0
    for {set depth [expr {$m7_width / 2 + 0.1}]} {$depth <= 1.5} {set depth [expr {$depth + 0.05}]} {
      set x [expr {$start + $inward * $depth}]
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < $m7_width + 0.2} { set clear 0 }
      }
      if {$clear} break
    }
    if {!$clear} {
      error "no room for a $net strap within 1.5 um of $start um"
    }
    lappend taken $x
    puts [format "M7 %s strap at %.3f um, beside the column edge at %.3f um" $net $x $start]
    add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch 1.0 -number_of_straps 1 \
      -offset [expr {$x - $core_left}]
  }
}

# M8 and M9 mesh
# Both carry only power, in straps of the widest M8 and M9 that the kit
# allows (2 um), 1 um or more apart. Each rail has an M8 strap every
# 12.5 um, VDD 1 um above VSS, so that the lower 5 um of the south strip,
# where the output registers stand, lies under a strap of each rail. M9
# alternates every 3.125 um, so that a 16 um bump pad covers two or three
# straps of its own net wherever it stands.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0

# connections
# Every cut pitch keeps the deck's spacing: V2 to V6 at 0.078 um (V6 wants
# 45 nm and pdngen's default leaves 34), V7 at 0.08 and V8 at 0.114 (V8's
# default arrays break the GDS wires check). The rails' V1 arrays lie under
# the continuous M2 rail, whose end-cap the deck's V1 corner rule asks for.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, reached from the M7 straps at their M6 supply pins
define_pdn_grid -macro -cells turret_port -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $rip_build/2_3_pdn.odb
