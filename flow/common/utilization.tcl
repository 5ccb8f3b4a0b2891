# Utilization as the floorplan counts it: standard cells and macros without
# fill over the core, or at a level with hardened blocks, its own cells and
# SRAMs over the die less the blocks. Prints the figure and returns the cell
# area and the area it is counted over.

proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set block_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] in $::blocks} {
      set block_area [expr {$block_area + $area}]
    } elseif {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }

  if {![llength $::blocks]} {
    set core [$block getCoreArea]
    set area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "utilization: %.1f%% (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" \
      [expr {100.0 * ($cell_area + $macro_area) / $area}] $cell_count $cell_area $macro_area $area]
    return [dict create cells $cell_area macros $macro_area area $area]
  }

  set points [[$block getDieAreaPolygon] getPoints]
  set twice_area 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice_area [expr {$twice_area + double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]}]
  }
  set area [expr {abs($twice_area) / 2 / $dbu / $dbu - $block_area}]
  puts [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, own area %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $area}] $cell_area $macro_area $area]
  return [dict create cells $cell_area macros $macro_area area $area]
}
