# Worst slack and total negative slack of one corner

proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -format end
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  with_output_to_variable text {
    report_checks -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -format end
  }
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s(-\d+\.\d+)\s*(\(VIOLATED\))?\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  list $worst $total $count
}

proc slack_lines {} {
  set lines {}
  foreach corner {slow fast} {
    lassign [corner_slack $corner max] setup tns setup_count
    lassign [corner_slack $corner min] hold ths hold_count
    lappend lines [format "%-5s setup WNS %7.3f ns TNS %9.3f ns (%d ends), hold WNS %7.3f ns TNS %8.3f ns (%d ends)" \
      $corner $setup $tns $setup_count $hold $ths $hold_count]
  }
  return $lines
}
