# Clock trees built by script, then balance and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_trunks.tcl]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Legal places for the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] cell_padding.tcl]

# First stages at the east pins
# The first stages of the clk_sys and scan_clk lines stand among the scan_en
# line's and the host link's cells at the east pins, and legalizing pushed
# the clk_sys one 19 um south (run 24), which cost its line 0.05 ns. Each is
# put on a free legal site of its pin's row, as near the pin as the row
# allows, and held there while the trees are legalized and repaired.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] > [ord::dbu_to_microns [[$block getDieArea] xMax]] - 80.0} {
      lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set first_stages {}
foreach port {clk_sys scan_clk} {
  set inst [$block findInst ${port}_line_buffer_1]
  lappend first_stages $inst
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set row_y [$box yMin]
      set orient [$row getOrient]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set row_end [$box xMax]
      break
    }
  }
  # Clear of its neighbours by both cells' padding of one site each, which
  # the repair's legalization sets
  set gap [expr {3 * $site}]
  set x [expr {$origin + ((min($x, $row_end - $width - $gap) - $origin) / $site) * $site}]
  set free 0
  while {!$free} {
    set free 1
    foreach other $held {
      lassign $other x0 y0 x1 y1
      if {$x - $gap < $x1 && $x + $width + $gap > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
        set free 0
        set x [expr {$origin + (($x0 - $width - $gap - $origin) / $site) * $site}]
        break
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend held [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
  puts [format "first stage %s at %.2f, %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
}

# SRAM capture registers
# The trees' leaves and the repair's buffers stand among the capture
# registers in front of the SRAMs' read data pins, and this stage's
# legalisations moved one from 63 to 111 um from its pin (run 38), over the
# 100 um that the pin's load limit allows. Placement leaves them room of
# their own (flow/cell_padding.tcl), so they are held there, and unsized,
# until the trees are legal and repaired.
set held_captures [lmap inst [capture_registers] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  set inst
}]
set_dont_touch [get_cells [lmap inst $held_captures {$inst getName}]]
puts "SRAM capture registers held: [llength $held_captures]"
detailed_placement

source [file join [file dirname [info script]] tree_repair.tcl]
check_placement -verbose
foreach inst [concat $first_stages $held_captures] {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells [lmap inst $held_captures {$inst getName}]]

write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
write_db $::env(RESULTS_DIR)/4_1_cts.odb
