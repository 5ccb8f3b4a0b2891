# Abstract of a hardened level for the level above: LEF, and Liberty for the
# one corner of this session

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built [expr {![string match *2_place* [file tail $::env(STAGE_IN)]]}]
read_sdc flow/$level/$level.sdc
source flow/common/rc.tcl

if {![string match *2_place* [file tail $::env(STAGE_IN)]]} {
  # Without the extracted wires the views left out every wire, and the clock
  # tree path came out 0.6 ns short of the partition's real insertion at the
  # slow corner.
  source flow/common/extraction.tcl
  read_extracted_wires $build/${level}_extracted.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
