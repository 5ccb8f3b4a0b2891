# Hand-off views of a final layout, those that VIEWS_WRITE names (spef, lib
# and lef at one corner, sdc at all three)

set level $::env(LEVEL)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set parts $::env(VIEWS_WRITE)
source flow/$level/config.tcl
source flow/common/kit.tcl
file mkdir $out $work

read_db $::env(STAGE_IN)

if {"spef" in $parts || "lib" in $parts} {
  set corner $::env(CORNER)

  # Parasitics of this corner
  # The metal fill is taken out of this session's database before the
  # extraction, because the flow's final timing extracts before the fill is
  # drawn and sign-off's extraction does not see it. Counted in, it added 4.2%
  # to the partition's wire capacitance.
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  source flow/common/extraction.tcl
  set nominal $work/${level}_${corner}_nominal.spef
  extract_wires $nominal
  write_corner_spef $nominal $corner $out/${level}_$corner.spef
  file delete $nominal
}

if {"lib" in $parts} {
  # Constraints without drivers
  # A timing model can count a port's driving cell into every arc, the clock
  # tree's included, so the functional SDC is read without its
  # set_driving_cell commands, as the partition's is under ABSTRACT_VIEW.
  set channel [open flow/$level/$level.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set dropping 1
    }
    if {!$dropping} {
      lappend kept $line
    } elseif {![string match {*\\} $line]} {
      set dropping 0
    }
  }
  set sdc $work/${level}_no_drivers.sdc
  set channel [open $sdc w]
  puts $channel [join $kept \n]
  close $channel

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Timing model
  # The timer sees the extracted wires only once they come back as a SPEF.
  read_spef -corner $corner $out/${level}_$corner.spef
  write_timing_model -corner $corner -library_name ${level}_$corner $out/${level}_$corner.lib
}

if {"lef" in $parts} {
  # Abstract
  # The tool's abstract blocks each layer in use over the whole bounding box,
  # notch included. The die is L-shaped, so every one of those layers is
  # blocked over the L alone, and the L also stands on the OVERLAP layer,
  # where LEF keeps the outline of a block that is not a rectangle.
  write_abstract_lef -bloat_occupied_layers $work/${level}_box.lef

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set outline {}
  foreach point $points {
    lappend outline {*}[lmap value $point {expr {$value / double($dbu)}}]
  }

  # The L as rectangles, one for each band between its vertices' heights
  set upright {}
  set flat {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2} {
      lappend upright [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } else {
      lappend flat [list $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    }
  }
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set die_shape {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings [lsort -integer [lmap edge $upright {
      lassign $edge x bottom top
      if {$bottom < $middle && $middle < $top} { set x } else { continue }
    }]]
    foreach {left right} $crossings {
      lappend die_shape [odb::newSetFromRect $left $low $right $high]
    }
  }
  set die_shape [odb::orSets $die_shape]

  # Pin corridors
  # The pin placer leaves the pins on the edge that faces the notch 0.24 um
  # inside the die, where a blocked layer shuts them in and the router finds
  # no access point. Each pin therefore keeps its own layer open from the pin
  # out to the nearest die edge, one spacing wider than the pin on each side.
  # A pin in a corner of the die is as near to two edges. The west and east
  # edges are listed first, so that the stable sort gives them that tie. The
  # feed points at both ends of the southern strap lie in corners, and a
  # corridor widened along the strap would open strap metal that is no pin.
  set corridors {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        set reach {}
        foreach edge $upright {
          lassign $edge x from to
          if {$from < $top && $bottom < $to} {
            if {$x >= $right} { lappend reach [list [expr {$x - $right}] flat $right $bottom $x $top] }
            if {$x <= $left} { lappend reach [list [expr {$left - $x}] flat $x $bottom $left $top] }
          }
        }
        foreach edge $flat {
          lassign $edge y from to
          if {$from < $right && $left < $to} {
            if {$y >= $top} { lappend reach [list [expr {$y - $top}] upright $left $top $right $y] }
            if {$y <= $bottom} { lappend reach [list [expr {$bottom - $y}] upright $left $y $right $bottom] }
          }
        }
        if {![llength $reach]} {
          error "pin [$bterm getName] faces no edge of the die"
        }
        lassign [lindex [lsort -integer -index 0 $reach] 0] distance run x1 y1 x2 y2
        if {$run eq "upright"} {
          set x1 [expr {$x1 - $spacing}]
          set x2 [expr {$x2 + $spacing}]
        } else {
          set y1 [expr {$y1 - $spacing}]
          set y2 [expr {$y2 + $spacing}]
        }
        dict lappend corridors $layer [odb::newSetFromRect [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
          [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
      }
    }
  }

  set channel [open $work/${level}_box.lef]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "no OBS section in $work/${level}_box.lef"
  }
  set layers {}
  foreach line [lrange $lines $start $end] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend layers $layer
    }
  }

  set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON $outline ;"]
  foreach layer $layers {
    set shape $die_shape
    if {[dict exists $corridors $layer]} {
      set shape [odb::subtractSet $shape [odb::orSets [dict get $corridors $layer]]]
    }
    lappend obstructions "    LAYER $layer ;"
    foreach rect [odb::getRectangles $shape] {
      set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($dbu)}}]
      lappend obstructions "      RECT $corners ;"
    }
  }
  lappend obstructions "  END"
  set channel [open $out/$level.lef w]
  puts $channel [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end+1 end]] \n]
  close $channel
}

if {"sdc" in $parts} {
  # Constraints of one mode with every value a number
  # The committed files set their port delays through at_mean_arrival, a
  # procedure of the sign-off set-up that the SoC does not have. It picks the
  # register nearest the clock's mean arrival at every corner, so the final
  # layout is read with each corner's SPEF of these views, as the SoC will
  # time it, and the constraints are written back as the timer holds them.
  set mode $::env(MODE)
  set name [expr {$mode eq "func" ? $level : "${level}_$mode"}]
  foreach corner $corners {
    read_spef -corner $corner $out/${level}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc flow/$level/$name.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $work/$name.sdc

  # The writer names the slow library in every set_driving_cell, which a
  # session at another corner does not load. The cell is found by name
  # instead, as in the committed file.
  set channel [open $work/$name.sdc]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set channel [open $out/$name.sdc.part w]
  puts $channel "# $level, $mode mode, from flow/$level/$name.sdc on the final layout"
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $channel $line
  }
  close $channel
  file rename -force $out/$name.sdc.part $out/$name.sdc
}
