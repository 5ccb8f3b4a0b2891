# IHP SG13G2 views, corners and wire estimates for every layout step

source flow/common/cells.tcl

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Physical views
# The technology LEF is the flow platform's, which sign-off reads the layout
# with. The kit's own copy names the TopMetal via rules differently, and a DEF
# whose grid uses those names can't be read there.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef [file dirname $build]/$block/$block.lef
}

# Timing corners
# A session that writes a timing view loads its own corner alone.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast typ}
}
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Sign-off times the cells with the flow platform's Liberty, an older
# revision of the kit's (0.1.3 against 0.1.4) with other delays, and layout
# times with the same, since on the kit's the hold repair met 0.03 ns where
# sign-off read -0.017 ns on the same path. The platform's SRAM views differ
# from the kit's only in the read data's capacitance limit, which they give in
# farads and the timer reads as zero, so the SRAMs keep the kit's.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach macro $macros {
    read_liberty -corner $corner $pdk/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
  }
  foreach block $blocks {
    read_liberty -corner $corner [file dirname $build]/$block/${block}_$corner.lib
  }
}

set_dont_use [concat $dont_use_cells sg13g2_slgcp_1]
