# Parasitics of the routed block with one set of extraction rules

read_db $::env(HANDOFF_DB)

# Via resistance
# The rules hold none, and the database keeps the flow's own figures, which
# are far below the kit's on via3 and via4. Each cut layer takes the kit's.
set kit_resistance {}
set layer ""
set stream [open $::env(HANDOFF_VIA_LEF)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    dict set kit_resistance $layer $ohms
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer ""
  }
}
close $stream
foreach cut [[ord::get_db_tech] getLayers] {
  if {[$cut getType] ne "CUT"} {
    continue
  }
  if {![dict exists $kit_resistance [$cut getName]]} {
    error "$::env(HANDOFF_VIA_LEF) gives no resistance for [$cut getName]"
  }
  puts "[$cut getName]: [$cut getResistance] ohm in the database, [dict get $kit_resistance [$cut getName]] in the kit"
  $cut setResistance [dict get $kit_resistance [$cut getName]]
}

extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
