# Utilization as the floorplan counts it: standard cells and macros over the
# core, without fill

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "utilization: %.1f%% (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_count $cell_area $macro_area $core_area]
