# Zones along the strip as placement fences: front end, one per bin, host link, the rest east

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_5_scan_swap.odb 2_1_floorplan.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]

# Fences
# Each bin's fence runs over its energy RAM to the middle of the channels on
# either side, so that the bin's logic stands above its own RAM. The front
# end takes the strip west of bin 0 but for a narrow band along the west
# edge, where the port buffers of the sample pins stand: placement adds them
# later and outside every fence. The crossings and the clk_sys domain take
# the core east of bin 3, which is no fence but for the host link's.
set half_channel [ord::microns_to_dbu 30.0]
set pin_band [ord::microns_to_dbu 5.0]
set energy_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^u_bin\\?\[(\d+)\\?\]} [$inst getName] -> bin]} {
    lappend energy_rams [list $bin $inst]
  }
}
set fences {}
foreach ram [lsort -integer -index 0 $energy_rams] {
  lassign $ram bin inst
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $half_channel}]
  if {$bin == 0} {
    dict set fences front [list [expr {[$core xMin] + $pin_band}] $left]
  }
  dict set fences bin$bin [list $left [expr {[$box xMax] + $half_channel}]]
}
dict for {zone span} $fences {
  set region [odb::dbRegion_create $block $zone]
  odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
  $region setRegionType EXCLUSIVE
}

# Registers and wrappers by hierarchy
# The applied configuration feeds the carrier loop, tracking and searcher
# arithmetic directly, so it stands with them; its crossing from the shadow
# has a whole clk_smp period. The searcher stays beside the tracking channels
# that it hands off to, and its taps and controls run east into the bins.
# The clk_smp controller's tree reaches the whole domain, so it stands in the
# fence over the middle of the bins.
# The configuration shadow stands beside the applied configuration too. Left
# east of the crossings, its 688 outputs ran through the mouth of the band
# between the symbol banks and along the bins, where global routing
# overflowed; now only the packet unit's write bus makes that way.
set front_cells {u_derotator.* u_carrier_nco.* u_carrier_loop.* u_track_i.* u_track_q.* u_searcher.*
  u_rst_smp.* u_fifo_drops.* u_cfg_bundle.applied* u_cfg_bundle.start_count* u_cfg_bundle.config_loaded*
  u_cfg_bundle.shadow*}
set middle_cells {u_occ_smp.*}
# The status snapshot is clk_smp's only large group east of the bins. Left
# free, placement drew it 0.8 mm east toward its clk_sys reader, took the
# clk_smp tree's east end there, and the mux and its west arm followed: the
# trunk's first stages then missed the slew limit (run 36). It stands over
# the last bin, one clk_sys period's wire from its reader.
set last_bin_cells {u_status_bundle.snapshot*}
set last_zone bin[expr {[llength $energy_rams] - 1}]
set host_cells {u_packet_rx.* u_packet_tx.*}
set bins_middle [expr {([lindex [dict get $fences bin0] 0] + [lindex [dict get $fences bin3] 1]) / 2}]
set middle_zone bin0
foreach zone {bin0 bin1 bin2 bin3} {
  set distance [expr {abs([tcl::mathop::+ {*}[dict get $fences $zone]] / 2 - $bins_middle)}]
  if {$distance < abs([tcl::mathop::+ {*}[dict get $fences $middle_zone]] / 2 - $bins_middle)} {
    set middle_zone $zone
  }
}

proc named_zone {name front_cells middle_cells middle_zone host_cells last_bin_cells last_zone} {
  if {[regexp {^u_bin\\?\[(\d+)\\?\]\.} $name -> bin]} {
    return bin$bin
  }
  foreach pattern $host_cells {
    if {[string match $pattern $name]} {
      return host
    }
  }
  foreach pattern $front_cells {
    if {[string match $pattern $name]} {
      return front
    }
  }
  foreach pattern $last_bin_cells {
    if {[string match $pattern $name]} {
      return $last_zone
    }
  }
  foreach pattern $middle_cells {
    if {[string match $pattern $name]} {
      return $middle_zone
    }
  }
  if {[string first . $name] > 0} {
    return east
  }
  return ""
}

set zone_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE BLOCK}} {
    continue
  }
  set zone [named_zone [$inst getName] $front_cells $middle_cells $middle_zone $host_cells $last_bin_cells $last_zone]
  if {$zone ne ""} {
    dict set zone_of $inst $zone
    lappend queue $inst
  }
}
set named [dict size $zone_of]

# Cells without a name of their own
# Synthesis names only registers and wrappers. Every other cell joins the
# zone of the nearest register or SRAM that it feeds, found backwards from the
# data pins; clock, reset and scan pins say nothing about where a cell belongs.
set skipped_pins {CLK GATE RESET_B SET_B SCD SCE clk0 clk1}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set zone [dict get $zone_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        set driver [$pin getInst]
        if {[$pin isOutputSignal] && ![dict exists $zone_of $driver] && [[$driver getMaster] getType] eq "CORE"} {
          dict set zone_of $driver $zone
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}

# Host link fence
# The packet units stand at the east end of the middle band, between the
# halos of the last symbol banks and west of the pin band, and the host pins
# are placed level with them. The write bus to the configuration shadow in
# the front end then crosses the strip from register to register, with a
# whole clk_sys period, instead of on the port paths. The fence holds its
# cells' area at 40% density, near the 36 to 38% of the front end and bin
# fences, which leaves room for the port and repair buffers that join it.
set halo [ord::microns_to_dbu 10.0]
set host_density 0.40
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_bank ""
set north_bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    if {$south_bank eq "" || [$box xMax] > [[$south_bank getBBox] xMax]} {
      set south_bank $inst
    }
  } elseif {$north_bank eq "" || [$box xMax] > [[$north_bank getBBox] xMax]} {
    set north_bank $inst
  }
}
if {$south_bank eq "" || $north_bank eq ""} {
  error "no SRAM row at the east end"
}
set band_bottom [expr {[[$south_bank getBBox] yMax] + $halo}]
set band_top [expr {[[$north_bank getBBox] yMin] - $halo}]

set host_um2 0.0
dict for {inst zone} $zone_of {
  set master [$inst getMaster]
  if {$zone eq "host" && [$master getType] eq "CORE"} {
    set host_um2 [expr {$host_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set host_width [ord::microns_to_dbu [expr {$host_um2 / $host_density / [ord::dbu_to_microns [expr {$band_top - $band_bottom}]]}]]
set host_right [expr {[$core xMax] - $pin_band}]
set host_left [expr {$host_right - $host_width}]
set region [odb::dbRegion_create $block host]
odb::dbBox_create $region $host_left $band_bottom $host_right $band_top
$region setRegionType EXCLUSIVE

# Members
set count [dict create]
dict for {inst zone} $zone_of {
  if {$zone ne "east" && [[$inst getMaster] getType] eq "CORE"} {
    [$block findRegion $zone] addInst $inst
    dict incr count $zone
  }
}
dict for {zone span} $fences {
  puts [format "%-6s %8.2f to %8.2f um  %6d cells" $zone \
    [ord::dbu_to_microns [expr {[lindex $span 0] - [$core xMin]}]] \
    [ord::dbu_to_microns [expr {[lindex $span 1] - [$core xMin]}]] [dict get $count $zone]]
}
puts [format "%-6s %8.2f to %8.2f um, y %.2f to %.2f um  %6d cells, %.0f um2 at %.0f%%" host \
  [ord::dbu_to_microns [expr {$host_left - [$core xMin]}]] [ord::dbu_to_microns [expr {$host_right - [$core xMin]}]] \
  [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top] [dict get $count host] $host_um2 \
  [expr {100.0 * $host_um2 / ([ord::dbu_to_microns $host_width] * [ord::dbu_to_microns [expr {$band_top - $band_bottom}]])}]]
puts "Cells named $named, joined by what they feed [expr {[dict size $zone_of] - $named}]"

write_db $::env(RESULTS_DIR)/2_6_zones.odb
