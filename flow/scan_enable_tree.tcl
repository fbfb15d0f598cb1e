# scan_en buffer tree: levels, widest net, and the scan flops it reaches

# Fails if a net of the tree drives more than the given number of pins, or if
# a scan flop's SCE pin hangs elsewhere.
proc check_scan_enable_tree {limit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set levels 0
  set widest 0
  set buffers 0
  set reached 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
          incr reached
        } elseif {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] > 0
                  && [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]] && $output ne ""} {
          incr buffers
          lappend next [$output getNet]
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
      incr flops
    }
  }
  set summary "scan_en tree: $buffers buffers in $levels levels, widest net $widest pins, $reached of $flops SCE pins"
  if {$widest > $limit || $reached != $flops} {
    error "$summary: not a buffer tree within $limit pins a net"
  }
  return $summary
}
