# Signal routes, supply shapes and supply pins removed, for the grid trials

# pdngen keeps its straps clear of signal routes, and the maps read only
# the grid and the cells' places.
proc strip_grid {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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
}
