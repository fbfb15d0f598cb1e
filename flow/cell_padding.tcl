# Cell padding of every legalisation

# Tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so each
# legalisation keeps a site free on both sides of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM capture registers
# Registers on the read data of port 1, which must stand within 100 um of
# their pins (flow/capture_flops.tcl). The clock tree stage holds them where
# placement put them, and its legalisation gives every cell a site of room on
# either side, which registers packed by placement could not take (run 39).
# Placement gives them two sites on either side. Once the trees stand they
# take none of their own: held with two of their own there, 108 of them
# failed the padding check after the repair's legalization (trial run 40b),
# and with none, the neighbours' own padding keeps the room.
proc capture_registers {} {
  set registers {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout1\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
        }
      }
    }
  }
  return $registers
}
set capture_cells [get_cells [lmap inst [capture_registers] {$inst getName}]]
set capture_pad [expr {[[ord::get_db_block] findInst clk_smp_line_buffer_1] eq "NULL" ? 2 : 0}]
set_placement_padding -instances $capture_cells -left $capture_pad -right $capture_pad
puts "SRAM capture registers: [llength $capture_cells], $capture_pad sites of padding"
