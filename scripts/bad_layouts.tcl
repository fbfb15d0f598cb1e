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
  default {
    error "unknown bad layout $::env(CHECK_BAD)"
  }
}
write_db $::env(CHECK_BAD_DB)
