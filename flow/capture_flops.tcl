# SRAM read data registers at their pins

# The read data of port 1 allows only 27.6 fF, so each capture register must
# stand within about 100 um of its pin. Global placement pulls them towards
# their many loads instead, up to 770 um away, so each one moves to just
# outside the halo in front of its pin, and legalization finds it a site
# there. Neighbouring bits stand in four bands 15 um apart: all in one row,
# they left global routing a track short along the SRAM faces.

set halo 10.0
set clearance 3.0
set band_pitch 15.0

set block [ord::get_db_block]
set moved 0
set far 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }

    # The pin's face: read data leaves the top or bottom edge
    set gap [ord::microns_to_dbu [expr {$halo + $clearance + ($bit % 4) * $band_pitch}]]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} {
        continue
      }
      set height [[$flop getMaster] getHeight]
      set width [[$flop getMaster] getWidth]
      if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
        set y [expr {[$box yMax] + $gap}]
      } else {
        set y [expr {[$box yMin] - $gap - $height}]
      }
      set x [expr {$pin_x - $width / 2}]
      lassign [$flop getLocation] old_x old_y
      if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 100.0]} {
        incr far
      }
      $flop setLocation $x $y
      incr moved
    }
  }
}
puts "SRAM read data registers moved to their pins: $moved, of which $far stood over 100 um away"
