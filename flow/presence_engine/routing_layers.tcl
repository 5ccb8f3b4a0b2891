# presence_engine routing layers, for routing and the ECO

# Top signals may use TopMetal1, which P3's buses need in Cv, but never over
# a partition, whose own grid is on that layer. The top's rows are sparse and
# its buses fill the channels to about 70%, so Metal2 and Metal3 keep back
# far less for pin access than in the partition.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# No TopMetal1 over a partition, whose own grid is on that layer
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "clutter_partition"} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }] -layer TopMetal1 -adjustment 1.0
  }
}
