# presence_engine floorplan

source flow/presence_engine/config.tcl
source flow/common/kit.tcl

read_verilog $::env(STAGE_IN)
link_design presence_engine
read_sdc flow/presence_engine/presence_engine.sdc
source flow/common/rc.tcl

# Scan flops go in first, so that the area below counts them.
source flow/common/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site 0.48
set row 3.78

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Partition size and pin reach
# The partition's pins sit at the north end of its east edge. How far down
# they reach sets how tall Tf must be to face P2's.
set partition [$db findMaster clutter_partition]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set lowest_pin [$partition getHeight]
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lowest_pin [expr {min($lowest_pin, [$box yMin])}]
    }
  }
}
set pin_reach [expr {$partition_height - [microns $lowest_pin]}]

# Top cell and SRAM area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "clutter_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set presence_map [$db findMaster $presence_map_master]
set presence_map_width [microns [$presence_map getWidth]]
set presence_map_height [microns [$presence_map getHeight]]
set zone_table [$db findMaster $zone_table_master]
set zone_table_width [microns [$zone_table getWidth]]
set zone_table_height [microns [$zone_table getHeight]]

# Channels and Tf
# Ch runs west on the horizontal layers, Cv north on the vertical ones, and
# Tf carries both partition buses of the vertical arm north.
set tech [$db getTech]
set horizontal_pitch [microns [[$tech findLayer Metal3] getPitch]]
set vertical_pitch [microns [[$tech findLayer Metal2] getPitch]]
set ch_tracks [expr {ceil($west_bus_signals / (2 * $channel_fill))}]
set cv_tracks [expr {ceil($partition_bus_signals / (2 * $channel_fill))}]
set tf_tracks [expr {ceil($vertical_arm_signals / (2 * $channel_fill))}]
set ch_width [snap_up [expr {$ch_tracks * $horizontal_pitch}] $row]
set cv_width [snap_up [expr {$cv_tracks * $vertical_pitch}] $site]
set tf_width [snap_up [expr {$tf_tracks * $vertical_pitch + $station_strip}] $site]
set tf_height [snap_up [expr {$ch_width + $pin_reach + $station_margin}] $row]

# T
# T is as tall as the bottom arm and at least as wide as the presence map
# with its gaps. It grows wider only if the cells need more room at the
# target utilization than the rest of the top's area gives.
set arm_height [format %.3f [expr {3 * $partition_height + $ch_width}]]
set ch_area [expr {$partition_width * $ch_width}]
set tf_area [expr {$tf_width * $tf_height}]
set cv_area [expr {$cv_width * ($arm_height - $partition_height - $tf_height)}]
set needed_area [expr {($cell_area + $sram_area) / $target_utilization}]
set t_width [expr {max($presence_map_width + 2 * $presence_map_gap, ($needed_area - $ch_area - $tf_area - $cv_area) / $partition_height)}]

# P0's west edge goes onto the router's gcell grid of 15 Metal2 pitches.
# Half a site past a gcell line, the gcells in front of P0's pins were 93%
# covered by P0, and its link wires and the partitions' clock net overflowed
# them.
set gcell [expr {15 * $vertical_pitch}]
set t_width [expr {ceil(($partition_width + $t_width) / $gcell - 1e-6) * $gcell - $partition_width}]
set t_width [snap_up $t_width $site]
set own_area [expr {$t_width * $partition_height + $ch_area + $tf_area + $cv_area}]
set utilization [expr {($cell_area + $sram_area) / $own_area}]

puts [format "partition %.2f x %.2f, pins reach %.2f from its north edge" $partition_width $partition_height $pin_reach]
puts [format "T %.2f x %.2f, Tf %.2f x %.2f, Ch %.2f, Cv %.2f" $t_width $partition_height $tf_width $tf_height $ch_width $cv_width]
puts [format "top cells %.0f um2, SRAMs %.0f um2, own area %.0f um2, utilization %.1f%%" \
  $cell_area $sram_area $own_area [expr {100 * $utilization}]]
if {$utilization < $target_utilization - 0.02} {
  puts [format "T is held at the presence map's width, and %.0f%% would need %.0f um2 of own area" \
    [expr {100 * $target_utilization}] $needed_area]
}

# Outline
# The die is the L, with the notch to the north-east. Rows are kept in T and
# Tf, and in a short strip at the mouth of Ch for the west pins' buffers.
# Everywhere else the channels stay plain.
set x_t $partition_width
set x_p0 [format %.3f [expr {$partition_width + $t_width}]]
set x_east [snap_up [expr {$x_p0 + $partition_width}] $site]
set x_tf [format %.3f [expr {$partition_width + $tf_width}]]
set x_cv [format %.3f [expr {$partition_width + $cv_width}]]
set y_tf [format %.3f [expr {$partition_height + $tf_height}]]
set die_area [list 0 0 $x_east 0 $x_east $partition_height $x_tf $partition_height \
  $x_tf $y_tf $x_cv $y_tf $x_cv $arm_height 0 $arm_height]
puts "die [join $die_area]"
initialize_floorplan -die_area $die_area -core_area $die_area -site CoreSite
source flow/common/tracks.tcl
set_routing_layers -signal Metal2-TopMetal1

# Each row is clipped to T, Tf's station strip and the port strip, less one
# row along the die's west edge and its outer edges, so that no rail hangs
# over the outline. Tf's bus part keeps no rows: cells there took the
# vertical tracks that the buses of P2 and P3 and the west bus need beside
# P1's and P2's pins.
set x_stations [format %.3f [expr {$x_tf - $station_strip}]]
set top_regions [list \
  [list $x_t $row $x_p0 [expr {$partition_height - $row}]] \
  [list $x_t [expr {$partition_height - $row}] $x_tf $partition_height] \
  [list $x_stations $partition_height $x_tf [expr {$y_tf - $row}]] \
  [list [snap_up $row $site] $partition_height $port_strip_length [expr {$partition_height + $ch_width}]]]
set site_width [expr {round($site * $dbu)}]
foreach row_piece [$block getRows] {
  set box [$row_piece getBBox]
  set name [$row_piece getName]
  set row_site [$row_piece getSite]
  set orientation [$row_piece getOrient]
  odb::dbRow_destroy $row_piece
  foreach region $top_regions {
    lassign [lmap value $region {expr {round($value * $dbu)}}] left bottom right top
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set start [expr {max([$box xMin], $left)}]
    set sites [expr {(min([$box xMax], $right) - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[llength [$block getRows]] $row_site $start [$box yMin] \
        $orientation HORIZONTAL $sites $site_width
    }
  }
}

# Partitions
# P1 sits in the elbow and P0 mirrored at the end of the bottom arm, so both
# face T with their pins. P2 and P3 are flipped north to south, which brings
# their pins to the south end of the east edge, facing Tf and Cv.
set partition_places [list \
  u_partition_0 $x_p0 0 MY \
  u_partition_1 0 0 R0 \
  u_partition_2 0 [expr {$partition_height + $ch_width}] MX \
  u_partition_3 0 [expr {2 * $partition_height + $ch_width}] MX]
foreach {name x y orientation} $partition_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# SRAMs
# The presence map lies along T's south edge and the zone table above it,
# both flipped so that their pin edges face north into the rows.
set sram_places {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $presence_map_master} {
    set x [snap_up [expr {$x_t + ($t_width - $presence_map_width) / 2}] $site]
    lappend sram_places [$inst getName] $x $row MX
  } elseif {$master_name eq $zone_table_master} {
    set x [snap_up [expr {$x_t + ($t_width - $zone_table_width) / 2}] $site]
    set y [snap_up [expr {$row + $presence_map_height + $sram_pin_channel}] $row]
    lappend sram_places [$inst getName] $x $y MX
  }
}
if {[llength $sram_places] != 8} {
  error "expected one presence map and one zone table, found: $sram_places"
}
foreach {name x y orientation} $sram_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "$name at $x $y $orientation"
}

# Rows are cut back from the partitions and SRAMs by the halo.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# The cube stream, clock, reset and test pins share T's north edge east of
# Tf, facing the notch. AXI4-Lite and the zone stream leave at the mouth of
# Ch, one track apart on each of its two layers. The north edge is an inner
# edge of the L, so its pins are placed exactly, 0.72 um long to meet the
# least area of Metal2 and Metal4. They stop 0.24 um short of the edge,
# because the router takes the notch for an obstruction and holds the pins
# to its spacing from it.
set north_pins [concat {test_mode scan_en} [port_names scan_in[*]] {rst_n clk cube_valid cube_first} \
  [port_names cube_data[*]] cube_ready [port_names scan_out[*]]]
set north_span [expr {([llength $north_pins] - 1) * $north_pin_pitch}]
set pin_size {0.2 0.72}
set pin_inset 0.24
set x [snap_up [expr {$x_t + $tf_width + ($t_width - $tf_width - $north_span) / 2}] $site]
set index 0
foreach pin $north_pins {
  place_pin -pin_name $pin -layer [lindex $north_pin_layers [expr {$index % 2}]] \
    -location [list $x [expr {$partition_height - $pin_inset - [lindex $pin_size 1] / 2}]] -pin_size $pin_size
  set x [expr {$x + $north_pin_pitch}]
  incr index
}

set west_pins [concat {axi_clk axi_rst_n} [port_names s_axi_*] [port_names zone_*]]
set west_tracks [expr {([llength $west_pins] + 1) / 2}]
set y [expr {$partition_height + ($ch_width - ($west_tracks - 1) * $horizontal_pitch) / 2}]
set y [snap_up $y $horizontal_pitch]
set index 0
foreach pin $west_pins {
  place_pin -pin_name $pin -layer [lindex $west_pin_layers [expr {$index % 2}]] \
    -location [list 0 $y] -force_to_die_boundary
  if {$index % 2} {
    set y [expr {$y + $horizontal_pitch}]
  }
  incr index
}

# Power grid
source flow/presence_engine/pdn.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
report_design_area
