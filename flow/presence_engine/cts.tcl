# presence_engine clock trees and timing repair

source flow/presence_engine/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
read_sdc flow/presence_engine/presence_engine.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)

# Clock trees
# clk reaches the four partitions, the SRAMs and the top's registers, and
# axi_clk only the bus side. Leaves take at most eight sinks, the fanout
# limit of the library.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
detailed_placement

# axi_clk against clk
# The clk tree waits for the insertion inside the partitions, which their
# timing views give, so it comes out deeper than the bus side's. Transfers
# between the two are single-cycle paths from the shared edge, so we hold
# axi_clk back with delay cells at its root until its registers' mean arrival
# at the slow corner is as close to clk's as the cells allow.
proc mean_register_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match sg13g2_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set root_loads [get_pins -of_objects [get_nets -of_objects [get_ports axi_clk]] -filter "direction == input"]
set root_x 0.0
set root_y 0.0
foreach pin $root_loads {
  set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
  set root_x [expr {$root_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $root_loads]}]
  set root_y [expr {$root_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $root_loads]}]
}

# Each cell goes in right behind the port, largest first, and stays unless
# it makes axi_clk later than clk.
estimate_parasitics -placement
set gap [expr {[mean_register_arrival clk] - [mean_register_arrival axi_clk]}]
puts [format "axi_clk %.3f ns ahead of clk before alignment" $gap]
foreach cell $delay_cells {
  while {$gap > 0.03} {
    set root_net [get_name [get_nets -of_objects [get_ports axi_clk]]]
    insert_buffer -net $root_net -buffer_cell $cell -location [list $root_x $root_y] \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
    set new_gap [expr {[mean_register_arrival clk] - [mean_register_arrival axi_clk]}]
    if {$new_gap > -0.03} {
      set gap $new_gap
      continue
    }

    # A buffer removal without a matching name strips every buffer, the
    # clock trees too, so the name is checked first.
    set newest [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports axi_clk]] -filter "direction == input"]]
    if {[llength $newest] != 1 || ![string match axi_clk_delay* [get_name $newest]]} {
      error "axi_clk root drives '[get_name $newest]', not one delay cell"
    }
    remove_buffers [get_name $newest]
    estimate_parasitics -placement
    break
  }
}
puts [format "axi_clk %.3f ns ahead of clk after alignment" $gap]
detailed_placement

# Port delays follow the tree once it stands.
set ::clock_tree_built 1
read_sdc flow/presence_engine/presence_engine.sdc

# Timing repair
# SRAM data and mask inputs need a little more hold than the estimate shows.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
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
