# Metal fill, clear of the nets with little setup slack

# Fill 0.42 um beside a wire and on the layers above and below took 0.039 ns
# from the partition's worst path and up to 0.12 ns from paths with 0.2 to
# 0.3 ns in hand, mostly through the fill above and below. Nets with under
# 0.15 ns of setup slack before fill therefore get no fill within 1.26 um
# beside their wires (the keep-out plus the rules' 0.42 um) nor within 0.84 um
# of their footprint one layer up and down. Every path with more slack kept
# at least 0.12 ns under the same fill.
set fill_clear_slack 0.15
set fill_clear_beside 0.84
set fill_clear_over 0.42
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Nets to keep clear
# A net's slack is that of its driver, which every path through it passes.
set clear_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [get_pins -quiet [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [get_ports -quiet [$bterm getName]]
    }
  }
  foreach driver $drivers {
    if {$driver eq ""} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $fill_clear_slack} {
      lappend clear_nets $net
      break
    }
  }
}

# Keep-outs
# The keep-outs are special wires of a scratch net, which the fill keeps its
# spacing from like any other wire, and the net goes again after the fill.
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set beside [expr {round($fill_clear_beside * $dbu)}]
set over [expr {round($fill_clear_over * $dbu)}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set keepout_boxes 0
foreach net $clear_nets {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {[$layer getName] in $fill_layers} {
      odb::dbSBox_create $keepout_wire $layer [expr {$x1 - $beside}] [expr {$y1 - $beside}] \
        [expr {$x2 + $beside}] [expr {$y2 + $beside}] NONE
      incr keepout_boxes
    }
    foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
      set next_layer [$tech findRoutingLayer $next]
      if {$next_layer ne "NULL" && [$next_layer getName] in $fill_layers} {
        odb::dbSBox_create $keepout_wire $next_layer [expr {$x1 - $over}] [expr {$y1 - $over}] \
          [expr {$x2 + $over}] [expr {$y2 + $over}] NONE
        incr keepout_boxes
      }
    }
  }
}
puts "metal fill: [llength $clear_nets] nets under $fill_clear_slack ns kept clear by $keepout_boxes keep-outs"

# Fill
density_fill -rules flow/common/metal_fill.json
odb::dbNet_destroy $keepout
