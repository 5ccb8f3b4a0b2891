# A block's LEF and Liberty read back by the layout tool, as the SoC loads them

set top $::env(READBACK_TOP)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIBERTY)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in $::env(READBACK_LEF)"
}
set report [open $::env(READBACK_OUT) w]
puts $report "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"

# Layers, pins and obstructions as the database holds them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $report "spacing [$layer getName] [expr {[$layer getSpacing] / double($dbu)}]"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      puts $report "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] $corners"
    }
  }
}
foreach box [$master getObstructions] {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  puts $report "obstruction [[$box getTechLayer] getName] $corners"
}

# Wrapper
# Every port of the layout is wired to the block by name, so a pin that the
# views lack stays unwired.
read_verilog $::env(READBACK_WRAPPER)
if {[catch {link_design soc_wrapper} message]} {
  puts $report "link failed [string map {\n { }} $message]"
  close $report
  return
}
set block [ord::get_db_block]
set instance [$block findInst u_block]
set wired 0
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr wired
  }
}
puts $report "linked [[$instance getMaster] getName] $wired"

# Routing trial
# The block stands in a die with a margin all round, and each port of the
# wrapper sits on the die edge straight out from its pin, on the pin's layer.
# Every net then crosses the room outside the L, the notch for the pins that
# face it, and must reach its pin with no violation. The margin is a whole
# number of both track pitches, so the block's pins stay on the tracks.
set margin 60.48
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

set channel [open $::env(READBACK_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port layer side x1 y1 x2 y2
  set across [expr {$x2 - $x1}]
  set along [expr {$y2 - $y1}]
  set x [expr {($x1 + $x2) / 2 + $margin}]
  set y [expr {($y1 + $y2) / 2 + $margin}]
  switch $side {
    north { set y [expr {$height - $along / 2}] }
    south { set y [expr {$along / 2}] }
    east { set x [expr {$width - $across / 2}] }
    west { set x [expr {$across / 2}] }
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $across $along]
}
close $channel

set drc $::env(READBACK_OUT).drc
if {[catch {
  global_route
  detailed_route -output_drc $drc
} message]} {
  puts $report "trial failed [string map {\n { }} $message]"
} else {
  set nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] > 0 && [llength [$net getBTerms]] > 0} {
      incr nets
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
  }
  set violations 0
  if {[file exists $drc]} {
    set channel [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts $report "trial nets $nets routed $routed violations $violations"
}
close $report
