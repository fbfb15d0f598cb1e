# Liberty view of the routed block at one corner

source handoff/load_block.tcl

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name uqrx $::env(HANDOFF_LIBERTY)

# The block's own arcs, after the view is written
source handoff/arc_probes.tcl
