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

# Nets of the tree wider than the limit
# Timing repair after the clock trees can merge scan_en buffers into nets of
# 50 and more scan enables. Their loads are split by place into groups of a
# size that a buf_4 drives, each behind a buffer at its middle.
proc split_scan_enable_nets {limit group} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set split 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] ne "SCE"
            && [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set placed [lsort -real -index 1 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm [expr {$x + 0.0}] $y
      }]]
      for {set first 0} {$first < [llength $placed]} {incr first $group} {
        set members [lrange $placed $first [expr {$first + $group - 1}]]
        set pins {}
        foreach entry $members {
          set iterm [lindex $entry 0]
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
          -buffer_name scan_en_split -net_name scan_en_split
        incr split
      }
    }
    set nets $next
  }
  puts "scan_en: $split buffers split nets of more than $limit pins"
}
