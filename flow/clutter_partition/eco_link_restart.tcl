# clutter_partition link restart, wired from spare cells on the final layout

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl
source flow/common/extraction.tcl
source flow/common/eco_procs.tcl
source flow/common/spare_eco.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set stage_out [file rootname $::env(STAGE_OUT)]
file mkdir $build/reports

# Metal fill
# The base layout is filled. The fill comes off before the change and is
# drawn again once the touched nets are routed, as the finish stage draws it.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Timing before
read_extracted_wires $build/6_base.spef
set before [timing_figures before]

# Registers that a reload clears, and their setup slack before the change
set cleared {
  {u_sequencer.state_q[1]} {u_sequencer.credit_count_q[1]}
  {u_sequencer.item_slot_q[0]} {u_sequencer.item_slot_q[1]}
  {u_sequencer.item_lane_q[0]} {u_sequencer.item_lane_q[1]}
  {u_sequencer.round_q[0]} {u_sequencer.round_q[1]} {u_sequencer.round_q[2]}
  {u_sequencer.round_q[3]} {u_sequencer.round_q[4]} {u_sequencer.round_q[5]}
  {u_sequencer.round_base_q[0]} {u_sequencer.round_base_q[1]} {u_sequencer.round_base_q[2]}
  {u_sequencer.round_base_q[3]} {u_sequencer.round_base_q[4]} {u_sequencer.round_base_q[5]}
  {g_lane[0].u_lane.finished_q[0]} {g_lane[0].u_lane.finished_q[1]}
  {g_lane[0].u_lane.finished_q[2]} {g_lane[0].u_lane.finished_q[3]}
}
set register_slacks {}
foreach register [concat $cleared {{u_sequencer.state_q[0]} {u_sequencer.credit_count_q[0]}}] {
  dict set register_slacks $register [register_slack $register]
  puts "eco: slack before at $register [dict get $register_slacks $register]"
}
set base_cells [cell_places $block]
set pins_before [net_pins $block]

global_route -start_incremental

# Registers and pins that the change reads
set reset [register_net reset_n_q]
set pop [pin_net {g_lane[0].u_lane.u_beat_gate.u_cell} GATE]
set pair {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend pair [register_net "u_router.pair_q\[$bit\]"]
}
set router_leaf [[[register_inst {u_router.pair_q[0]}] findITerm CLK] getNet]
set router_point [inst_center [register_inst {u_router.pair_q[0]}]]
set sequencer_leaf [[[register_inst {u_sequencer.state_q[0]}] findITerm CLK] getNet]

# Reset, one buffered copy at the router and one at the sequencer. The reset
# tree's branches drive the base layout's most critical paths, and a load on
# them cost those paths 0.37 ns on an earlier trial.
set sequencer_point [mean_point [lmap register $cleared {register_inst $register}]]
set router_reset [spare_gate router_reset sg13g2_buf_2 [dict create A $reset] $router_point]
set sequencer_reset [spare_gate sequencer_reset sg13g2_buf_2 [dict create A $reset] $sequencer_point]

# Head of the buffer: the entry at the read index and its first-beat flag
set head_first [spare_gate head_first sg13g2_mux4_1 [dict create \
  A0 [register_net {u_buffer.g_entry[0].entry_first_q}] A1 [register_net {u_buffer.g_entry[1].entry_first_q}] \
  A2 [register_net {u_buffer.g_entry[2].entry_first_q}] A3 [register_net {u_buffer.g_entry[3].entry_first_q}] \
  S0 [register_net {u_buffer.read_index_q[0]}] S1 [register_net {u_buffer.read_index_q[1]}]]]

set first_popped [spare_gate first_popped sg13g2_and2_1 [dict create A $pop B $head_first]]

# Second chirp pair of the frame: pair 1 on a beat without link_first
set pair_12 [spare_gate pair_12 sg13g2_or2_1 [dict create A [lindex $pair 1] B [lindex $pair 2]]]
set pair_34 [spare_gate pair_34 sg13g2_or2_1 [dict create A [lindex $pair 3] B [lindex $pair 4]]]
set pair_14_zero [spare_gate pair_14_zero sg13g2_nor2_1 [dict create A $pair_12 B $pair_34]]
set pair_5_zero [spare_gate pair_5_zero sg13g2_nor2_1 [dict create A [lindex $pair 5] B $head_first]]
set pair_high_zero [spare_gate pair_high_zero sg13g2_and2_1 [dict create A $pair_14_zero B $pair_5_zero]]
set pair_one [spare_gate pair_one sg13g2_and2_1 [dict create A $pair_high_zero B [lindex $pair 0]]]

# Reload request, u_router.reload_pending_q
# The change's flip-flops take the nearest leaf of the ungated clock that
# has room, among those of the branch that clocks the router. Their reset is
# synchronous in the logic ahead of D, as for every register here.
set reload_pending [odb::dbNet_create $block eco_reload_pending_loop]
set pending_held [spare_gate pending_held sg13g2_nand2_1 [dict create A $pop B $pair_one]]
set pending_kept [spare_gate pending_kept sg13g2_and2_1 [dict create A $reload_pending B $pending_held] \
  [signal_point [list $pending_held $first_popped]]]
set pending_next [spare_gate pending_next sg13g2_or2_1 [dict create A $first_popped B $pending_kept]]
set pending_input [spare_gate pending_input sg13g2_and2_1 [dict create A $pending_next B $router_reset]]
set pending_outputs [spare_register reload_pending_q $pending_input $router_leaf]
set pending_q [dict get $pending_outputs Q]

# The register's Q comes out on its own new net, which replaces the one made
# above for the gate that reads it.
foreach iterm [$reload_pending getITerms] {
  rewire $iterm $pending_q
}
odb::dbNet_destroy $reload_pending

# Reload, u_router.reload_bases_q, a cycle after the pair 1 beat leaves
set pending_popped [spare_gate pending_popped sg13g2_and2_1 [dict create A $pop B $pending_q]]
set reload_next [spare_gate reload_next sg13g2_and2_1 [dict create A $pending_popped B $pair_one]]
set reload_input [spare_gate reload_input sg13g2_and2_1 [dict create A $reload_next B $router_reset]]

# The reload register sits among the sequencer's registers that it clears,
# about 1.8 mm from the router, so a strong buffer drives its input there.
set reload_drive [spare_gate reload_drive sg13g2_buf_8 [dict create A $reload_input]]
set reload_outputs [spare_register reload_bases_q $reload_drive $sequencer_leaf $sequencer_point]
set reload [dict get $reload_outputs Q]
set reload_inverted [dict get $reload_outputs Q_N]

# Registers that a reload clears, each behind an AND with the inverted
# reload or a multiplexer that the reload switches to 0. The least slack takes
# the nearest spare, and a spare 250 um from its register cost about 1.4 ns
# there and back on the first trial, which gives the wire cost of the order.
# A buffer among each group of six drives the ANDs.
set reload_pins {}
set cleared_slacks [dict filter $register_slacks script {register slack} {expr {$register in $cleared}}]
foreach register [assign_order $cleared_slacks {sg13g2_and2_1 sg13g2_and3_1 sg13g2_mux2_1} 0.006] {
  lappend reload_pins {*}[gate_register_input $register and NULL $reload]
}
set reload_pins [lsort -command {apply {{a b} {
  expr {[lindex [inst_center [$a getInst]] 0] - [lindex [inst_center [$b getInst]] 0]}}}} $reload_pins]
set group_size 6
for {set first 0} {$first < [llength $reload_pins]} {incr first $group_size} {
  set members [lrange $reload_pins $first [expr {$first + $group_size - 1}]]
  set point [mean_point [lmap pin $members {$pin getInst}]]
  set keep [spare_gate reload_inverted_[expr {$first / $group_size}] sg13g2_buf_2 [dict create A $reload_inverted] $point]
  foreach pin $members {
    rewire $pin $keep
  }
}

# Sequencer state: a reload enters LOAD, and LOAD ends in RUN while the
# credit count is not 0
set reload_with_reset [spare_gate reload_with_reset sg13g2_and2_1 [dict create A $reload B $sequencer_reset]]
set count_set [spare_gate count_set sg13g2_or2_1 [dict create \
  A [register_net {u_sequencer.credit_count_q[0]}] B [register_net {u_sequencer.credit_count_q[1]}]]]
set load_counted_n [spare_gate load_counted_n sg13g2_nand2_1 [dict create A $count_set B [register_net {u_sequencer.state_q[0]}]]]
set load_counted [spare_gate load_counted sg13g2_nor2_1 [dict create A [register_net {u_sequencer.state_q[1]}] B $load_counted_n]]
set state_low_set [spare_gate state_low_set sg13g2_or2_1 [dict create A $reload B $load_counted]]
set state_low_set_with_reset [spare_gate state_low_set_with_reset sg13g2_and2_1 \
  [dict create A $state_low_set B $sequencer_reset]]
gate_register_input {u_sequencer.state_q[0]} or $state_low_set_with_reset
gate_register_input {u_sequencer.credit_count_q[0]} or $reload_with_reset

# Lane step position: a first beat loaded outside a pair's last two steps
# starts the sequence again
set position_late [spare_gate position_late sg13g2_nand2_1 [dict create \
  A [register_net {g_lane[0].u_lane.position_q[2]}] B [register_net {g_lane[0].u_lane.position_q[1]}]]]
set position_kept [spare_gate position_kept sg13g2_nand2_1 [dict create A $first_popped B $position_late]]
foreach bit {0 1 2} {
  gate_register_input "g_lane\[0\].u_lane.position_q\[$bit\]" and $position_kept
}

spare_lock

# Nets whose pins changed
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $spare_taken] spare cells taken, [dict size $touched] nets to route"

# Routing
source flow/clutter_partition/routing_layers.tcl
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/reports/6_eco_antenna.rpt]

# Timing after
read_extracted_wires $build/5_final.spef
set after [timing_figures after]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $build/reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/6_eco_hold.rpt

# The layout before fill, for the timing views
write_db $build/4_eco.odb
write_def $build/4_eco.def

# Metal fill and wiring check, as in the finish stage
source flow/common/metal_fill.tcl
read_extracted_wires $build/5_final_filled.spef
set filled [timing_figures filled]
source $::env(WIRING_CHECK)

write_db $::env(STAGE_OUT)
write_def $stage_out.def
write_verilog $build/5_final.v

# Changes against the base layout
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[lrange [dict get $base_cells $name] 1 end] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend moved $name
  }
}

# Report
set report [open $build/reports/6_eco.rpt w]
puts $report "Link restart ECO of clutter_partition on [file tail $::env(STAGE_IN)], spare cells and wiring only"
puts $report "Extracted with rcx_patterns.rules; setup at the slow corner, hold at the fast and the slow one."
puts $report ""
write_figures $report {Before After Filled} [list $before $after $filled]
puts $report "Setup slack at the registers that the change gates (ns, slow corner)"
dict for {register slack} $register_slacks {
  puts $report [format "  %-40s %8.3f %8.3f" $register $slack [register_slack $register]]
}
puts $report ""
puts $report "Router violations: $router_violations"
puts $report "Antenna violations: $antenna_violations"
puts $report "Cells added: [llength $added], resized: [llength $resized], moved: [llength $moved]"
puts $report ""
puts $report "Spare cells by kind (taken / left)"
foreach master [lsort [dict keys $spare_cells]] {
  set total [llength [dict get $spare_cells $master]]
  set taken [llength [lsearch -all -index 1 $spare_taken $master]]
  puts $report [format "  %-20s %4d / %4d" $master $taken [expr {$total - $taken}]]
}
puts $report ""
puts $report "Spare cells taken (cell, kind, use, distance from its inputs in um)"
foreach entry $spare_taken {
  puts $report [format "  %-28s %-18s %-44s %8s" {*}$entry]
}
puts $report ""
puts $report "Nets routed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "eco: spare cells taken [llength $spare_taken], nets routed [dict size $touched], router violations $router_violations"
