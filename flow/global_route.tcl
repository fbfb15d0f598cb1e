# Global route capacity by layer
# Set here and not at the floorplan: the placer reads these values too and
# would swell the cells by them. Only met1 keeps tracks back, for the pins.
# We started from 0.45, 0.35, 0.10 and 0.10: after the clock trees these left
# 526 tracks of overflow, nearly all horizontal at the SRAM faces and the
# channel mouths, while met4 carried 16% and met2 39% of its tracks. With any
# reserve on met2, one gcell edge at the top-left corner of the first energy
# RAM stayed a track over: the wires to that RAM's west face and to the
# bottom band all pass there. With the SRAM read data registers moved to their
# pins, 0.15 on met1 left one to four tracks over in the middle band over the
# bins, however the cells there were spread, and 0.10 is enough for the pins.
source [file join [file dirname [info script]] cell_padding.tcl]
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
