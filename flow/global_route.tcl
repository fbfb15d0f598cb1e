# Global route capacity by layer
# Set here and not at the floorplan: the placer reads these values too and
# would swell the cells by them.
source [file join [file dirname [info script]] cell_padding.tcl]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
