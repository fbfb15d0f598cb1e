# SRAM rows along the strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Memories by bin and by bank
set energy_rams [dict create]
set symbol_rams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bin\\?\[(\d+)\\?\]} $name -> bin]} {
    dict set energy_rams $bin $name
  } elseif {[regexp {u_buffer_([iq])\S*u_bank\\?\[(\d+)\\?\]} $name -> channel bank]} {
    dict set symbol_rams $channel$bank $name
  } else {
    error "macro $name belongs to no search bin and no symbol buffer"
  }
}
if {[dict size $energy_rams] != 4 || [dict size $symbol_rams] != 6} {
  error "expected 4 energy and 6 symbol SRAMs, found [dict size $energy_rams] and [dict size $symbol_rams]"
}

# Row geometry
# Port 1 (dout1 and clk1, on the top face in the LEF) faces the logic between
# the rows, where its read data is captured within 100 um of dout1 in the half
# cycle after the falling edge. Port 0 faces the band of rows along the core
# edge, and its write data has a whole cycle to go round the SRAM. So the
# south row stands R0 and the north row MX.
set spacing 60.0
set edge_band 60.0
set halo 10.0

proc place_sram_row {names left bottom orientation spacing site_width core_left} {
  set block [ord::get_db_block]
  set x $left
  foreach name $names {
    set x [expr {$core_left + $site_width * ceil(($x - $core_left) / $site_width)}]
    place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $spacing}]
  }
}

# Each row's top edge stands 0.8 um above a multiple of 6.9 um, the gcell
# pitch. SRAM tops at that offset routed on sky130hd, where 2.5 and 3.6 um
# overflowed.
proc gcell_top {top} {
  expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}
}

proc master_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  ord::dbu_to_microns [$master getHeight]
}

# Energy RAMs, south row from x = 600 in bin order
set names [lmap bin [lsort -integer [dict keys $energy_rams]] {dict get $energy_rams $bin}]
set height [master_height [lindex $names 0]]
set top [gcell_top [expr {$core_bottom + $edge_band + $height}]]
place_sram_row $names [expr {$core_left + 600.0}] [expr {$top - $height}] R0 $spacing $site_width $core_left

# Symbol RAMs, Q bank 0 and I banks 0 and 1 south, Q banks 1 to 3 north, from x = 2760
set south [list [dict get $symbol_rams q0] [dict get $symbol_rams i0] [dict get $symbol_rams i1]]
set north [list [dict get $symbol_rams q1] [dict get $symbol_rams q2] [dict get $symbol_rams q3]]
set height [master_height [lindex $south 0]]
set top [gcell_top [expr {$core_bottom + $edge_band + $height}]]
place_sram_row $south [expr {$core_left + 2760.0}] [expr {$top - $height}] R0 $spacing $site_width $core_left
set top [gcell_top [expr {$core_top - $edge_band}]]
place_sram_row $north [expr {$core_left + 2760.0}] [expr {$top - $height}] MX $spacing $site_width $core_left

# Halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Channels between neighbours in a row
# Soft blockages keep global placement out of the channels, whose mouths
# overflowed in global routing when filled; repair buffers may still use them.
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set next [$other getBBox]
    set gap [expr {[ord::dbu_to_microns [expr {[$next xMin] - [$box xMax]}]]}]
    if {$gap <= 0 || $gap > 2 * $spacing} {
      continue
    }
    set low [expr {max([$box yMin], [$next yMin])}]
    set high [expr {min([$box yMax], [$next yMax])}]
    if {$high <= $low} {
      continue
    }
    create_blockage -soft -region [list \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $low] \
      [ord::dbu_to_microns [$next xMin]] [ord::dbu_to_microns $high]]
  }
}

# Row ends
# An SRAM with no neighbour on a side still takes its port wires on that face
# (port 0 address and control on the west, port 1 on the east). A soft strip
# half a channel wide beyond the halo keeps global placement off that face as
# well; without it global routing overflowed round the west face of the first
# energy RAM, where the front end stood packed against the halo.
foreach inst $macros {
  set box [$inst getBBox]
  set free [dict create west 1 east 1]
  foreach other $macros {
    set next [$other getBBox]
    if {$other eq $inst || [$next yMax] <= [$box yMin] || [$next yMin] >= [$box yMax]} {
      continue
    }
    if {[$next xMax] <= [$box xMin] && [ord::dbu_to_microns [expr {[$box xMin] - [$next xMax]}]] <= 2 * $spacing} {
      dict set free west 0
    }
    if {[$next xMin] >= [$box xMax] && [ord::dbu_to_microns [expr {[$next xMin] - [$box xMax]}]] <= 2 * $spacing} {
      dict set free east 0
    }
  }
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[dict get $free west]} {
    set edge [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    create_blockage -soft -region [list [expr {$edge - $spacing / 2}] $bottom $edge $top]
  }
  if {[dict get $free east]} {
    set edge [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    create_blockage -soft -region [list $edge $bottom [expr {$edge + $spacing / 2}] $top]
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-44s %-4s %9.2f %8.2f %9.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[ord::dbu_to_microns [$box xMin]] - $core_left}] [expr {[ord::dbu_to_microns [$box yMin]] - $core_bottom}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $core_left}] [expr {[ord::dbu_to_microns [$box yMax]] - $core_bottom}]]
}
