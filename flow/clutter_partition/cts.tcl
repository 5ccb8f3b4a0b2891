# clutter_partition clock tree and timing repair

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Clock pins beside the middle SRAM
# Only Metal5 crosses an SRAM, and it runs east-west, so a clock net between
# the rows north and south of the middle SRAM is routed round its east end,
# which the tree builder does not see. Pins west of that end on the side away
# from their net's driver (for the port's net, the side with fewer pins) go
# onto a buffer locked just past the end, and SRAM clock pins onto one of their
# own. Clock gates stay where placement put them, since the builder would move
# one to its sinks and feed it across the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_sram ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
    set middle_sram $box
  }
}
if {$middle_sram eq "" || [$middle_sram xMin] > [$die xMin]} {
  error "no SRAM against the west edge between the north and south SRAMs"
}
set sram_east [expr {[$middle_sram xMax] / double($dbu)}]
set sram_middle [expr {([$middle_sram yMin] + [$middle_sram yMax]) / 2.0 / $dbu}]

proc iterm_place {iterm} {
  global dbu
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# North or south of the middle SRAM, or empty east of its end
proc sram_side {iterm} {
  global sram_east sram_middle
  lassign [iterm_place $iterm] x y
  if {$x >= $sram_east} { return "" }
  return [expr {$y >= $sram_middle ? "north" : "south"}]
}

set gates [lmap gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] { $block findInst [get_full_name $gate] }]
set clock_nets [list [$block findNet clk]]
foreach gate $gates {
  $gate setPlacementStatus LOCKED
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
set end_buffers {}
foreach net $clock_nets {
  set sides {north {} south {}}
  set home ""
  foreach iterm [$net getITerms] {
    set side [sram_side $iterm]
    if {[$iterm isOutputSignal]} {
      set home $side
    } elseif {$side ne ""} {
      dict lappend sides $side $iterm
    }
  }
  if {$home eq ""} {
    set home [expr {[llength [dict get $sides north]] >= [llength [dict get $sides south]] ? "north" : "south"}]
  }
  set away [expr {$home eq "north" ? "south" : "north"}]
  set groups {}
  foreach iterm [dict get $sides $away] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "registers"}]
    dict lappend groups $kind $iterm
  }
  dict for {kind iterms} $groups {
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [iterm_place $iterm] 1 }]] / [llength $iterms]}]
    set pins [get_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [expr {$sram_east + 8}] $y] \
      -buffer_name clkbuf_sram_end_$away -net_name clknet_sram_end_$away]
    lappend end_buffers [$block findInst [get_full_name $buffer]]
    puts "[$net getName]: [llength $iterms] $kind clock pins $away of the middle SRAM on [get_full_name $buffer]"
  }
}
detailed_placement
foreach buffer $end_buffers {
  $buffer setPlacementStatus LOCKED
}

# Clock tree
# Leaves take at most eight sinks, the fanout limit of the library.
# The SRAMs are clocked 0.45 ns ahead of the registers at the slow corner.
# Their read data then has 0.45 ns more to reach its registers, which the
# write side can give. At the fast corner the advance is 0.2 to 0.3 ns, and the
# data and mask inputs need that much less hold delay. Without -no_gate_clones
# the builder copies the end buffers back beside the SRAM.
estimate_parasitics -placement
set_clock_latency -0.45 [get_pins -hierarchical */A_CLK]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew -no_gate_clones
foreach inst [concat $gates $end_buffers] {
  $inst setPlacementStatus PLACED
}
repair_clock_nets

# Clock nets left across the middle SRAM
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set sides [lmap iterm [$net getITerms] { sram_side $iterm }]
  if {"north" in $sides && "south" in $sides} { incr crossing }
}
puts "clock nets across the middle SRAM: $crossing"

source flow/common/scan_order.tcl
detailed_placement

# Port delays follow the tree once it stands.
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc

# Timing repair
# The tree moves clock gates, so their enable nets are repaired for slew
# again. Hold gets a small margin here, and the ECO stage repairs what the
# extracted wires still show.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03 -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $build/reports/3_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/3_cts_hold.rpt
report_clock_skew > $build/reports/3_cts_skew.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
