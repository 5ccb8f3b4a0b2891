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
set empty_cells {RM_IHPSG13_1P_BITKIT_16x2_.*}

# write_gds adds up the shapes of every file that defines a cell. The top's
# two SRAMs share bit cells of different content, and the partition carries
# its own copies of the standard cells and an SRAM, so there it writes only
# the standard cells and leaves the SRAMs and blocks empty. MERGE_LIST then
# names the layouts that scripts/merge_gds.py adds, each cell once.
if {[info exists ::env(MERGE_LIST)]} {
  set list_file [open $::env(MERGE_LIST) w]
  puts $list_file [join [lrange $layouts 1 end] \n]
  close $list_file
  set layouts [lrange $layouts 0 0]
  set empty_cells [join [concat $empty_cells $macros $blocks] |]
  set block_option {}
}

write_gds -tech $platform/sg13g2.lyt -layer_map $platform/sg13g2.map \
  -cells $layouts -allow_empty $empty_cells {*}$block_option \
  $::env(GDS_OUT)
