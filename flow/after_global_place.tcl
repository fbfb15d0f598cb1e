# After global placement: SRAM capture registers and reset lines

source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] reset_lines.tcl]
