# LEF abstract of the routed block

read_db $::env(HANDOFF_DB)

# Every layer that the block uses is closed over the whole outline. That
# includes met5, which holds the supply straps and the fill between them, so
# the top meets the supply only at the strap ends on the west and east edges.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
