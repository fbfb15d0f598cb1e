# Supply pins at both ends of each met5 strap

set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set length [ord::microns_to_dbu 2.0]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pins 0
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap getTechLayer] ne $met5} {
        continue
      }
      set ends {}
      if {[$strap xMin] == [$die xMin]} {
        lappend ends [list [$strap xMin] [expr {[$strap xMin] + $length}]]
      }
      if {[$strap xMax] == [$die xMax]} {
        lappend ends [list [expr {[$strap xMax] - $length}] [$strap xMax]]
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [lindex $end 0] [$strap yMin] [lindex $end 1] [$strap yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "$name has no met5 strap that reaches the west or east edge"
  }
  puts "$name: $pins pins on met5"
}
