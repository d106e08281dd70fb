# turret_port pins: link west (outer edge), spine east, configuration north
source flow/common/stage.tcl
load_stage build/port/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Port names of a pattern, highest bit first
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    set matched {}
    foreach port $found {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}

# Bits high to low of one bus
proc bit_names {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    set name "$bus\[$bit\]"
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name"
    }
    lappend names $name
  }
  return $names
}

# Pins down a side edge from y_first (north to south), on M4 tracks
proc place_column {names x y_first step} {
  set y $y_first
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# Pins along the north edge from x_first (west to east), on M5 tracks
proc place_row {names x_first step} {
  set x $x_first
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$die_height / 2}]

# outer edge, link from the MAC
# Valid, VC and the credit return sit at the middle, next to the link gate,
# with the flit's upper half above them and its lower half below.
set link_upper [bit_names lk_flit 127 64]
set link_middle [port_names {lk_valid lk_vc* lk_cr_valid lk_cr_vc*}]
set link_lower [bit_names lk_flit 63 0]
set link [concat $link_upper $link_middle $link_lower]
set link_step [expr {min(0.384, ($die_height - 2.0) / [llength $link])}]
set link_first [expr {$middle + ([llength $link_upper] + [llength $link_middle] / 2.0) * $link_step}]
place_column $link 0 $link_first $link_step

# spine edge, allocator and crossbar
# Bids and the clock take the middle, nearest the allocator at the spine's
# centre. Grants and the congestion feed lie north of them, the flit south.
set spine_upper [port_names {cg_level* cg_remote* cg_credit* gnt_valid gnt_sel}]
set spine_middle [port_names {bid_valid* bid_spec* bid_urgent bid_port* bid_vc* bid_ovc* bid_head* bid_tail*}]
set spine_middle [linsert $spine_middle [expr {[llength $spine_middle] / 2}] clk]
set spine_lower [port_names {xd_flit*}]
set spine [concat $spine_upper $spine_middle $spine_lower]
set spine_step [expr {min(0.144, ($die_height - 2.0) / (2 * max([llength $spine_upper], [llength $spine_lower]) + [llength $spine_middle]))}]
set spine_first [expr {$middle + ([llength $spine_upper] + [llength $spine_middle] / 2.0) * $spine_step}]
place_column $spine $die_width $spine_first $spine_step

# north edge, scan chains
# Chain k is stitched in the k-th quarter of the flops from the west, so its
# pins sit at the west end of that quarter.
for {set k 0} {$k < 4} {incr k} {
  place_row [list "scan_in\[$k\]" "scan_out\[$k\]"] [expr {$k * $die_width / 4 + 2.0}] 0.384
}

# north edge, configuration bus, reset and test controls
set north [port_names {rst_n test_mode scan_en cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}]
place_row $north [expr {$die_width / 2 + 4.0}] 0.192

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {$pins eq "" || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_db build/port/pins.odb
set file [open build/port/pins.rpt w]
puts $file "west [llength $link] pins, east [llength $spine] pins, north [expr {[llength $north] + 8}] pins"
close $file
