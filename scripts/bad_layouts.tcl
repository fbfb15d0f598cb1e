# Layouts that the own checks must fail

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc move_all {block pattern x} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x [lindex [$inst getLocation] 1]
      incr moved
    }
  }
  if {!$moved} {
    error "no instance matches $pattern"
  }
  puts "moved $moved instances of $pattern"
}

switch $::env(CHECK_BAD) {
  moved {
    # Applied configuration to the east end, one SRAM's read registers to the west end
    move_all $block {u_cfg_bundle.applied*} [expr {[$core xMax] - 100 * $micron}]
    move_all $block {u_buffer_q.u_bank\\\[2\\\].u_ram.read_data*} [expr {[$core xMin] + 100 * $micron}]
  }
  outline {
    # Die and core a fifth wider
    set die [$block getDieArea]
    set grow [expr {([$die xMax] - [$die xMin]) / 5}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
  }
  tap {
    # The first clk_sys delay cell in front of a tap buffer that is not yet the
    # slowest becomes the slowest, about 0.5 ns more at ss. The delay cells
    # share pin shapes, so the routed wires still reach them and the layout
    # can be extracted as it is. A cell put into the net instead leaves it
    # open, and the extraction refuses that.
    set slowest [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
    set chosen NULL
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[string match clk_sys_pad_* [$inst getName]]
          && [string match sky130_fd_sc_hd__clkdlybuf4s*_1 [[$inst getMaster] getName]]
          && [$inst getMaster] ne $slowest} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq "NULL"} {
      error "no clk_sys delay cell to slow down"
    }
    set tap ""
    foreach iterm [[[$chosen findITerm X] getNet] getITerms] {
      regexp {^clk_sys_tap_(\w+)_buffer_1$} [[$iterm getInst] getName] -> tap
    }
    if {$tap eq ""} {
      error "[$chosen getName] drives no clk_sys tap buffer"
    }
    puts "[$chosen getName]: [[$chosen getMaster] getName] becomes [$slowest getName]"
    $chosen setDoNotTouch 0
    $chosen swapMaster $slowest
    $chosen setDoNotTouch 1
    puts "delayed tap $tap"
  }
  default {
    error "unknown bad layout $::env(CHECK_BAD)"
  }
}
write_db $::env(CHECK_BAD_DB)
