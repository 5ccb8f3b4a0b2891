# Timing ECO on the routed database of either level

set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set stage_out [file rootname $::env(STAGE_OUT)]

# Margins
# Metal fill in the finish stage took up to 62 ps of setup from long logic
# paths that this stage had repaired, so setup keeps 0.1 ns in hand. Hold
# is read on extracted wires here and needs far less. Only ends under the
# hold margin are repaired: by default the repair also pads the ends that
# meet it narrowly, and took 485 buffers for the partition's 11 ends under
# 0.03 ns, where 11 did.
set setup_margin 0.1
set hold_margin 0.03

source flow/common/extraction.tcl

source flow/common/eco_procs.tcl

# Timing before
read_extracted_wires $build/4_route.spef
set before [timing_figures before]
set to_fix [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
  || [dict get $before hold_slow] < $hold_margin
  || [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]

set report [open $build/reports/4_eco.rpt w]
puts $report "ECO of $level on [file tail $::env(STAGE_IN)]"
puts $report "Extracted with rcx_patterns.rules; setup at the slow corner, hold at the fast and the slow one."
puts $report "Margins: setup $setup_margin ns, hold $hold_margin ns."
puts $report ""

# Nothing to fix
# The input database and DEF are copied unchanged, without new routing. A
# copy keeps the input's date, which would leave make rerunning this stage,
# so it is dated now.
if {!$to_fix} {
  set message "Nothing to fix: setup slack [dict get $before setup] ns, hold slack [dict get $before hold] ns,\
no slew, capacitance or fanout violators. The database is written unchanged and not rerouted."
  puts "eco: $message"
  puts $report $message
  puts $report ""
  write_figures $report Before [list $before]
  puts $report "Router violations: not rerouted"
  close $report
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  file copy -force [file rootname $::env(STAGE_IN)].def $stage_out.def
  file mtime $::env(STAGE_OUT) [clock seconds]
  file mtime $stage_out.def [clock seconds]
  exit
}

# Cells and nets as routed
set routed_cells [cell_places $block]

# Rounds
# A round repairs, legalizes and routes again the nets it touched. Setup
# repair sets apart the few ends that lie far behind all others, and a second
# pass takes them on. Hold delay cells can take setup back from paths that
# share them, so setup is repaired once more after hold. A reroute of a few
# hundred nets took up to 0.08 ns from paths near the partition's worst, so
# another round follows while setup or hold still misses, up to three.
# No cell that stays moves: the repair may add and resize cells only.
set max_rounds 3
set rerouted {}
set rounds {}
source flow/$level/routing_layers.tcl
for {set round 1} {$round <= $max_rounds} {incr round} {
  set cells_before [cell_places $block]
  set pins_before [net_pins $block]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves

  # Legalization
  # Cells that kept their master are locked, so only new and resized cells
  # move. Design-rule repair shifts a few buffers and tie cells that it keeps
  # towards their loads, and those go back to their places first.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master eq [[$inst getMaster] getName]} {
      $inst setOrient $orient
      $inst setOrigin $x $y
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed or moved
  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]
  puts "eco: round $round, [dict size $touched] nets to reroute"

  # Routing
  global_route -end_incremental
  detailed_route -output_drc $build/reports/4_eco_drc.rpt -verbose 1
  set router_violations [drt::detailed_route_num_drvs]

  # Timing after the round
  read_extracted_wires $build/4_eco.spef
  set after [timing_figures "after round $round"]
  lappend rounds $after
  if {[dict get $after setup] >= 0 && [dict get $after hold] >= 0 && [dict get $after hold_slow] >= 0} {
    break
  }
}
set antenna_violations [check_antennas -report_file $build/reports/4_eco_antenna.rpt]

# Changes against the routed database
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  set old [dict get $routed_cells $name]
  if {[lindex $old 0] ne $master} {
    lappend resized [list $name [lindex $old 0] $master]
  } elseif {[lrange $old 1 end] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $routed_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex [dict get $routed_cells $name] 0]]
  }
}
puts "eco: [llength $rounds] rounds, [llength $added] cells added, [llength $resized] resized,\
[llength $removed] removed, [llength $moved] others moved, [llength $rerouted] nets rerouted"

write_db $::env(STAGE_OUT)
write_def $stage_out.def

# Report
set titles [list Before]
for {set round 1} {$round <= [llength $rounds]} {incr round} {
  lappend titles [expr {$round == [llength $rounds] ? "After" : "Round $round"}]
}
write_figures $report $titles [concat [list $before] $rounds]
puts $report "Router violations: $router_violations"
puts $report "Antenna violations: $antenna_violations"
puts $report ""
puts $report "Cells added: [llength $added]"
foreach cell [lsort -index 0 $added] {
  puts $report [format "  %-40s %s" {*}$cell]
}
puts $report "Cells resized: [llength $resized]"
foreach cell [lsort -index 0 $resized] {
  puts $report [format "  %-40s %s -> %s" {*}$cell]
}
puts $report "Cells removed: [llength $removed]"
foreach cell [lsort -index 0 $removed] {
  puts $report [format "  %-40s %s" {*}$cell]
}
puts $report "Other cells moved: [llength $moved]"
foreach name [lsort $moved] {
  puts $report "  $name"
}
puts $report "Nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
close $report
puts "eco: router violations $router_violations, antenna violations $antenna_violations"
