# Scan pins of each domain's chains
# The stitching gives chains 0 to 13 to clk_smp and chains 14 and 15 to
# clk_sys, in proportion to the domains' scan flops, and stops if the flop
# counts call for another split.
set smp_scan_in {}
set smp_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend smp_scan_in "scan_in\[$chain\]"
    lappend smp_scan_out "scan_out\[$chain\]"
}
set sys_scan_in {scan_in[14] scan_in[15]}
set sys_scan_out {scan_out[14] scan_out[15]}
