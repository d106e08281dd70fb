# A top without its supply shapes and pins, for a trial of its grid (make ir-rip-grid-trial)
read_db $::env(IR_TRIAL_DB)
set block [ord::get_db_block]

# Signal routes go first, since pdngen keeps its straps clear of them; the
# map reads the grid and the cells' places only.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# supply shapes and pins, which pdngen draws again
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

file mkdir [file dirname $::env(IR_TRIAL_OUT)]
write_db $::env(IR_TRIAL_OUT)
