# clutter_partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
# TopMetal1 straps are the partition's supply pins, and the top's TopMetal2
# grid lands on them wherever it crosses. Most of the drop is on the Metal1
# rails between straps, so the straps stand 20 um apart for the 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and rise to the
# TopMetal1 straps above them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 14.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins on TopMetal1 only
# The SRAM grid's Metal5 straps end on the west edge, where the grid generator
# adds them to the supply pins. The top never joins them there, so each pin
# is written again with its TopMetal1 shapes alone.
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
}
