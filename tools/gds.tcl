# GDS of a level's final layout, with the layouts of its cells, SRAMs and
# hardened blocks merged in

set level $::env(LEVEL)
source flow/$level/config.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(STAGE_IN)

set layouts [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros {
  lappend layouts $pdk/sg13g2_sram/gds/$macro.gds
}
foreach block $blocks {
  lappend layouts [file dirname $::env(BUILD_DIR)]/$block/$block.gds
}
set block_option {}
if {[llength $blocks] > 0} {
  set block_option [list -blocks $blocks]
}

# The kit's SRAM layouts hold empty edge and corner cells of the bit array.
write_gds -tech $platform/sg13g2.lyt -layer_map $platform/sg13g2.map \
  -cells $layouts -allow_empty {RM_IHPSG13_1P_BITKIT_16x2_.*} {*}$block_option \
  $::env(GDS_OUT)
