# CDL netlist of a level's final layout, for LVS against its GDS

source flow/$::env(LEVEL)/config.tcl
source flow/common/kit.tcl
read_db $::env(STAGE_IN)

# Subcircuits of the kit's cells and SRAMs and of the hardened blocks
# Fill cells are left out, since they hold no devices.
set masters [list $pdk/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach macro $macros {
  lappend masters $pdk/sg13g2_sram/cdl/$macro.cdl
}
foreach netlist $::env(BLOCK_CDL) {
  lappend masters $netlist
}

write_cdl -masters $masters $::env(CDL_OUT)
