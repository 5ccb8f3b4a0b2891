# Picture of a level's spare islands among its SRAMs and partitions

set level $::env(LEVEL)
source flow/$level/config.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef [file dirname $::env(BUILD_DIR)]/$block/$block.lef
}
read_def $::env(IMAGE_IN)

# An island is a few pixels wide on a whole level, and the picture viewer
# highlights nothing without a window. So every other standard cell is taken
# out in this session. At a level with hardened blocks the picture frames
# the islands and the SRAMs only, which leaves out most of the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frame {}
if {![llength $blocks]} {
  set die [$block getDieArea]
  set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set used_only [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED)}]
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# With SPARES_USED=1 only the spares that an ECO took are drawn, with the
# wires of the nets it made.
set spare_count 0
foreach inst [$block getInsts] {
  set spare [string match spare_* [$inst getName]]
  if {$spare && $used_only && [string match sg13g2_tie* [[$inst getMaster] getName]] || $spare && $used_only && ![spare_used $inst]} {
    odb::dbInst_destroy $inst
    continue
  }
  incr spare_count $spare
  if {$spare || [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $blocks} {
    set box [$inst getBBox]
    if {![llength $frame]} {
      set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $frame x0 y0 x1 y1
    set frame [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  if {!$spare && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {!$spare_count} {
  error "no spare cells in $::env(IMAGE_IN)"
}
lassign $frame x0 y0 x1 y1
set margin [expr {0.05 * max($x1 - $x0, $y1 - $y0)}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]
puts "$spare_count spare cells framed in $area"
if {$used_only} {
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
save_image -width 1280 -area $area \
  -display_option [list Nets/Signal $used_only] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_OUT)
