# Before legalisation: tie cell padding, and new cells into their zone

source [file join [file dirname [info script]] cell_padding.tcl]

# Buffers from repair join no fence, so legalisation would push those that
# stand inside one out of it. Each joins the fence it stands in.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {[$cell xMin] >= [$fence xMin] && [$cell xMax] <= [$fence xMax]
          && [$cell yMin] >= [$fence yMin] && [$cell yMax] <= [$fence yMax]} {
        $region addInst $inst
        incr joined
      }
    }
  }
}
puts "Cells joined to the zone they stand in: $joined"
