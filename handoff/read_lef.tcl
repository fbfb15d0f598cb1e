# Abstract read back as the top would read it

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster uqrx]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) gives no macro uqrx"
}

set figures [open $::env(HANDOFF_LEF_FIGURES) w]
puts $figures "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  puts $figures "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] $boxes"
}
set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
dict for {layer count} $layers {
  puts $figures "obstruction $layer $count"
}
close $figures
