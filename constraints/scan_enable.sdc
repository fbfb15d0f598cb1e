# scan_en window
# The chip's test controller changes scan_en only in the low phase of
# scan_clk at the pins: from scan_en_after_fall ns after scan_clk falls to
# scan_en_before_rise ns before it next rises. The input delay counts back
# from that rise, the first shift edge after a capture.
set scan_en_after_fall 0.0
set scan_en_before_rise 3.0
set scan_clk_period [get_property [get_clocks scan_clk] period]
set_input_delay -clock scan_clk -max [expr {-$scan_en_before_rise}] [get_ports scan_en]
set_input_delay -clock scan_clk -min [expr {$scan_en_after_fall - $scan_clk_period / 2}] [get_ports scan_en]
