# Spare cell islands for metal-only fixes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cell [$inst getName] is already in the design"
  }
}

# Takes low to high off a list of intervals.
proc subtract {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend kept $interval
      continue
    }
    if {$low > $start} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

proc common_intervals {intervals others} {
  set common {}
  foreach interval $intervals {
    foreach other $others {
      set start [expr {max([lindex $interval 0], [lindex $other 0])}]
      set end [expr {min([lindex $interval 1], [lindex $other 1])}]
      if {$end > $start} {
        lappend common [list $start $end]
      }
    }
  }
  return $common
}

# Free row pieces by row height, within the given boxes and outside the
# keep-outs, on whole sites
proc free_rows {block within keepouts site_width} {
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] % $site_width} {
      error "row [$row getName] starts off the site grid"
    }
    set y [$box yMin]
    set intervals {}
    foreach area $within {
      lassign $area x0 y0 x1 y1
      if {$y >= $y0 && [$box yMax] <= $y1} {
        lappend intervals [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]
      }
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > $y} {
        set intervals [subtract $intervals $x0 $x1]
      }
    }
    set snapped {}
    foreach interval $intervals {
      set start [expr {(([lindex $interval 0] + $site_width - 1) / $site_width) * $site_width}]
      set end [expr {([lindex $interval 1] / $site_width) * $site_width}]
      if {$end > $start} {
        lappend snapped [list $start $end]
      }
    }
    if {[dict exists $free $y]} {
      lassign [dict get $free $y] orientation known
      set snapped [concat $known $snapped]
    }
    dict set free $y [list [$row getOrient] [lsort -integer -index 0 $snapped]]
  }
  return $free
}

# Cells of an island, with a tie cell for every few inputs, packed into
# rows so that the island is about square
proc island_layout {db mix high_pins tie_fanout row_height} {
  set masters {}
  set low 0
  set high 0
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell master $name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend masters $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] in $high_pins} {
            incr high
          } else {
            incr low
          }
        }
      }
    }
  }
  foreach {tie pins} [list [lindex $::tie_low_cell 0] $low [lindex $::tie_high_cell 0] $high] {
    for {set n 0} {$n < ($pins + $tie_fanout - 1) / $tie_fanout} {incr n} {
      lappend masters [$db findMaster $tie]
    }
  }

  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set row_count [expr {max(1, round(sqrt($total / double($row_height))))}]
  set rows [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0]
  foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set shortest 0
    for {set r 1} {$r < $row_count} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $shortest]} {
        set shortest $r
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $master]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [$master getWidth]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Nearest place for an island centred at x, y, no farther than reach in
# either direction. Gives the lowest row, the west edge and the distance.
proc island_spot {free row_count width x y reach row_height site_width} {
  set best {}
  set heights [lsort -integer [dict keys $free]]
  for {set i 0} {$i + $row_count <= [llength $heights]} {incr i} {
    set bottom [lindex $heights $i]
    set dy [expr {abs($bottom + $row_count * $row_height / 2.0 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set common [lindex [dict get $free $bottom] 1]
    for {set r 1} {$r < $row_count} {incr r} {
      set height [lindex $heights [expr {$i + $r}]]
      if {$height != $bottom + $r * $row_height} {
        set common {}
        break
      }
      set common [common_intervals $common [lindex [dict get $free $height] 1]]
    }
    foreach interval $common {
      lassign $interval start end
      if {$end - $start < $width} {
        continue
      }
      set west [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
      set west [expr {min(max($west, $start), $end - $width)}]
      set dx [expr {abs($west + $width / 2.0 - $x)}]
      if {$dx > $reach} {
        continue
      }
      if {$best eq "" || $dx + $dy < [lindex $best 2]} {
        set best [list $bottom $west [expr {$dx + $dy}]]
      }
    }
  }
  return $best
}

# Takes an island's spot out of the free rows.
proc take_spot {free bottom west width row_count row_height} {
  for {set r 0} {$r < $row_count} {incr r} {
    set height [expr {$bottom + $r * $row_height}]
    lassign [dict get $free $height] orientation intervals
    dict set free $height [list $orientation [subtract $intervals $west [expr {$west + $width}]]]
  }
  return $free
}

# Creates one island's cells and tie nets, fixed where the spot says.
proc build_island {block db free island rows bottom west high_pins tie_fanout row_height} {
  set cells {}
  set counts [dict create]
  set r 0
  foreach row_cells $rows {
    set y [expr {$bottom + $r * $row_height}]
    set orientation [lindex [dict get $free $y] 0]
    set x $west
    foreach master $row_cells {
      set kind [string range [$master getName] [string length sg13g2_] end]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "spare_${island}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      incr x [$master getWidth]
    }
    incr r
  }

  # Ties
  # No tie cell drives more than the library's fanout limit.
  set low_pins {}
  set high_pins_found {}
  set low_ties {}
  set high_ties {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq [lindex $::tie_low_cell 0]} {
      lappend low_ties $inst
      continue
    }
    if {$master_name eq [lindex $::tie_high_cell 0]} {
      lappend high_ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] in $high_pins} {
          lappend high_pins_found $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }
  }
  foreach {ties pins output level} [list $low_ties $low_pins [lindex $::tie_low_cell 1] low \
      $high_ties $high_pins_found [lindex $::tie_high_cell 1] high] {
    set n 0
    foreach tie $ties {
      set net [odb::dbNet_create $block "spare_${island}_${level}_$n"]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr n
    }
  }
  return $cells
}

# Keep-outs
# Rows are already cut back from the SRAMs and partitions. The blockages
# (the SRAM pin bands, the mouth of Ch) and every fence are kept out as well,
# and islands stay clear of the SRAMs, whose pin wiring needs the rows in
# front of them.
set keepouts {}
set clearance [expr {round($spare_sram_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ni $blocks} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set free [free_rows $block [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $keepouts $site_width]

set free_area 0.0
dict for {y piece} $free {
  foreach interval [lindex $piece 1] {
    set free_area [expr {$free_area + ([lindex $interval 1] - [lindex $interval 0]) * double($row_height)}]
  }
}

# Grid
# The pitch starts well above the square root of the free area per island
# and shrinks by 2% a step until enough grid points find room for an island
# within an eighth of the pitch, which keeps the islands off the edges of
# the free rows. Points beyond the count are dropped, those whose island lies
# farthest from them first.
lassign [island_layout $db $spare_island_cells $spare_high_pins $spare_tie_fanout $row_height] island_rows island_width
set island_row_count [llength $island_rows]
set xs {}
set ys {}
dict for {y piece} $free {
  foreach interval [lindex $piece 1] {
    lappend xs {*}$interval
    lappend ys $y
  }
}
set west_edge [tcl::mathfunc::min {*}$xs]
set east_edge [tcl::mathfunc::max {*}$xs]
set south_edge [tcl::mathfunc::min {*}$ys]
set north_edge [expr {[tcl::mathfunc::max {*}$ys] + $row_height}]

set pitch [expr {1.5 * sqrt($free_area / $spare_islands)}]
while 1 {
  if {$pitch < 2 * $island_width} {
    error "no grid holds $spare_islands spare islands"
  }
  set trial $free
  set spots {}
  set columns [expr {max(1, int(($east_edge - $west_edge) / $pitch))}]
  set lines [expr {max(1, int(($north_edge - $south_edge) / $pitch))}]
  set x_start [expr {($west_edge + $east_edge - ($columns - 1) * $pitch) / 2.0}]
  set y_start [expr {($south_edge + $north_edge - ($lines - 1) * $pitch) / 2.0}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x_start + $i * $pitch}]
      set y [expr {$y_start + $j * $pitch}]
      set spot [island_spot $trial $island_row_count $island_width $x $y [expr {$pitch / 8}] $row_height $site_width]
      if {$spot ne ""} {
        lappend spots $spot
        set trial [take_spot $trial {*}[lrange $spot 0 1] $island_width $island_row_count $row_height]
      }
    }
  }
  if {[llength $spots] >= $spare_islands} {
    break
  }
  set pitch [expr {0.98 * $pitch}]
}
set spots [lrange [lsort -real -index 2 $spots] 0 [expr {$spare_islands - 1}]]
set spots [lsort -command {apply {{a b} {
  expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
}}} $spots]

# Islands, numbered from the south-west
set spares {}
set island 0
foreach spot $spots {
  lassign $spot bottom west
  lappend spares {*}[build_island $block $db $free $island $island_rows $bottom $west $spare_high_pins $spare_tie_fanout $row_height]
  incr island
}

# Fence islands
# A fence gets an island of its own at its centre, made of the cells that
# may stand in it, and the island joins the fence.
if {$spare_fence ne ""} {
  set region [$block findRegion $spare_fence]
  if {$region eq "NULL"} {
    error "no fence $spare_fence for spare cells"
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set others {}
  foreach keepout $keepouts {
    if {$keepout ni $boxes} {
      lappend others $keepout
    }
  }
  set fence_free [free_rows $block $boxes $others $site_width]
  lassign [island_layout $db $spare_fence_cells $spare_high_pins $spare_tie_fanout $row_height] rows width
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set spot [island_spot $fence_free [llength $rows] $width [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
    [expr {max($x1 - $x0, $y1 - $y0)}] $row_height $site_width]
  if {$spot eq ""} {
    error "no room for spare cells in $spare_fence"
  }
  set cells [build_island $block $db $fence_free $island $rows {*}[lrange $spot 0 1] \
    $spare_high_pins $spare_tie_fanout $row_height]
  foreach inst $cells {
    $region addInst $inst
  }
  lappend spares {*}$cells
  incr island
}

# Every input tied, every output open
foreach inst $spares {
  set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set connected [expr {[$iterm getNet] ne "NULL"}]
    if {[$mterm getIoType] eq "INPUT" && !$connected || [$mterm getIoType] eq "OUTPUT" && $connected != $is_tie} {
      error "spare pin [$inst getName]/[$mterm getName] is wired wrongly"
    }
  }
}

# Kept as they are
# The repairs remove or resize cells whose outputs drive nothing, unless
# they are marked. Spare flip-flops are marked too, since their clock pins
# are tied and the clock tree never reaches them.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
global_connect

# Figures
# The cell area and utilization without spares are those that
# report_utilization gave just before.
set spare_area 0.0
set tie_count 0
set kinds [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict incr kinds [$master getName]
  if {[string match sg13g2_tie* [$master getName]]} {
    incr tie_count
  }
}
set cell_area [dict get $utilization cells]
set macro_area [dict get $utilization macros]
set own_area [dict get $utilization area]
puts [format "spare cells: %d islands at a pitch of %.1f um, %d cells with %d tie cells, %.0f um2" \
  $island [expr {$pitch / $dbu}] [llength $spares] $tie_count $spare_area]
puts [format "spare cells: %.2f%% of the %.0f um2 of cells, utilization %.1f%% without them and %.1f%% with them" \
  [expr {100 * $spare_area / $cell_area}] $cell_area [expr {100 * ($cell_area + $macro_area) / $own_area}] \
  [expr {100 * ($cell_area + $macro_area + $spare_area) / $own_area}]]
foreach kind [lsort [dict keys $kinds]] {
  puts "spare cells: [dict get $kinds $kind] $kind"
}
