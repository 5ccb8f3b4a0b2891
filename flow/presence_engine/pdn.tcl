# presence_engine power grid, sourced by floorplan.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 runs over the whole L and lands on every TopMetal1 strap below
# it. At 10 um the straps keep 10 um apart, clear of the 5 um that wide
# TopMetal2 needs over long runs. The rows of T and Tf reach it through
# TopMetal1 straps of the top's own.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set cv_ground [expr {$x_t + 1.5 * $row_strap_width}]
set cv_power [expr {$cv_ground + $row_strap_pitch / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $row_strap_width -pitch $row_strap_pitch \
  -offset [expr {fmod($cv_ground, $row_strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_width / 2}] -extend_to_boundary

# A full via stack under a 6 um strap closes about twelve tracks of each
# vertical layer at every row. Four cuts a row carry the row's current and
# leave most of them to the signals.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# The partitions' supply pins are their TopMetal1 straps, so the top only
# adds vias where its TopMetal2 crosses them.
define_pdn_grid -name partitions -macro -cells clutter_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and rise to the
# TopMetal1 straps above them.
define_pdn_grid -name srams -macro -cells [list $presence_map_master $zone_table_master] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 14.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# TopMetal1 keep-outs
# TopMetal1 straps belong in T, Tf and the port strip. The partitions use
# that layer for their own grid, and the rest of Ch stays plain, so both are
# blocked while the grid is drawn. Cv keeps the first VSS and VDD straps along its west side, which the
# offset above puts there. Without them the straps over P3 would reach the
# rest of the grid only through P3's own, which the grid check does not
# count. They take about five of Cv's TopMetal1 tracks and none of the
# Metal2 and Metal4 tracks that its buses use.
#
# Below Cv the straps would drop via stacks into every row of Tf's bus part
# and of T's west side, where the west bus turns south along P1's pins and
# needs every vertical track. They are left out there, from P1's lowest pin
# up to two TopMetal2 pitches short of Tf's top, where Cv's straps still meet
# Tf's grid. The rows there take their supply along the rails from the
# straps further east.
set topmetal1 [[$db getTech] findLayer TopMetal1]
set keepouts {}
foreach name {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [list \
    [list $port_strip_length $partition_height $x_t [expr {$partition_height + $ch_width}]] \
    [list [expr {$cv_power + $row_strap_width}] $y_tf $x_cv $arm_height] \
    [list $x_t [expr {$partition_height - $pin_reach}] [expr {$x_tf - $station_strip}] [expr {$y_tf - 2 * $top_strap_pitch}]]] {
  lassign [lmap value $region {expr {round($value * $dbu)}}] left bottom right top
  lappend keepouts [odb::dbObstruction_create $block $topmetal1 $left $bottom $right $top]
}

# The grid is built without pins of its own. The generator would put one
# wherever a strap meets the die edge, which makes the whole southern VSS
# strap and T's TopMetal1 straps at the south edge into pins that the SoC
# is not meant to join.
pdngen -dont_add_pins
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Feed points
# The SoC feeds the block at the west ends of the TopMetal2 straps and at
# the east end of the bottom arm, so the supply pins are short pieces of
# strap there and nowhere else.
set topmetal2 [[$db getTech] findLayer TopMetal2]
set x_west 0
set x_east_edge [expr {round($x_east * $dbu)}]
set feed_length [expr {round($top_strap_width * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSpecial
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $topmetal2} {
        continue
      }
      set ends {}
      if {[$wire xMin] == $x_west} {
        lappend ends [list [$wire xMin] [expr {[$wire xMin] + $feed_length}]]
      }
      if {[$wire xMax] == $x_east_edge} {
        lappend ends [list [expr {[$wire xMax] - $feed_length}] [$wire xMax]]
      }
      foreach end $ends {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $topmetal2 [lindex $end 0] [$wire yMin] [lindex $end 1] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  set count [llength [$bterm getBPins]]
  if {$count == 0} {
    error "$net_name has no TopMetal2 strap that reaches a feed edge"
  }
  puts "$net_name fed at $count strap ends"
}
