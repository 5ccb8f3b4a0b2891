# presence_engine placement

source flow/presence_engine/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
read_sdc flow/presence_engine/presence_engine.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins
# Every top pin was placed with the floorplan and stays where it is.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      error "pin [$bterm getName] is not fixed"
    }
  }
}

# Utilization of the top's own area
# The own area is the L less the partitions, channels included. Cells and
# the two SRAMs count as they go into global placement, fill does not.
source flow/common/utilization.tcl
set utilization [report_utilization]

# Port strip
# Only the west pins' buffers may sit in the strip at the mouth of Ch. Left
# open, it draws bus logic 2.3 mm away from the rest of the bus slave.
set strip [odb::dbRegion_create $block port_strip]
$strip setRegionType EXCLUSIVE
set lower [[$block findInst u_partition_1] getBBox]
set upper [[$block findInst u_partition_2] getBBox]
odb::dbBox_create $strip 0 [$lower yMax] [expr {round($port_strip_length * $dbu)}] [$upper yMin]

# Mouth of Ch
# The west bus leaves Ch at T's north-west corner and turns south into T
# beside P1's corner, whose gcells P1 half covers. With the bus slave's
# registers placed hard against that corner, both global routes ended one
# Metal2 track over on its gcell edge. No cell stands within 20 um east of
# P1's edge, from 20 um below its corner to Ch's north edge, so the turn has
# the corner's tracks to itself.
set corner [[$block findInst u_partition_1] getBBox]
set above [[$block findInst u_partition_2] getBBox]
odb::dbBlockage_create $block [$corner xMax] [expr {[$corner yMax] - round(20 * $dbu)}] \
  [expr {[$corner xMax] + round(20 * $dbu)}] [$above yMin]

# Spare cells
# The islands go in ahead of global placement, fixed, like the partition's.
source flow/common/spare_cells.tcl
report_utilization

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
# The lockup latches and their tie cells are new, so they join the supplies
# here.
source flow/presence_engine/scan_chains.tcl
global_connect

# Port buffers
# Every port that switches gets a buffer of its own, next to its pin, and the
# west pins' buffers join the strip.
buffer_ports
foreach port [get_ports {s_axi_* zone_* axi_rst_n}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $strip addInst $inst
    }
  }
}
puts "[llength [$strip getRegionInsts]] port buffers in the strip"

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Dead cells
# The placement repairs can leave a pair of inverters behind, on a branch
# that they rebuilt, with an input that nothing drives. They go, together
# with whatever they alone fed.
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set inputs 0
    set floating 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
          }
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
      }
      if {!$driven} {
        incr floating
      }
    }
    if {$inputs > 0 && $floating == $inputs} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  set net_names {}
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set net_names [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach name [dict keys $net_names] {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
puts "removed $removed dead cells"
check_placement

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/2_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/reports/2_place_hold.rpt
report_failing_paths -format tsv -file $build/reports/2_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/2_place_limits.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
