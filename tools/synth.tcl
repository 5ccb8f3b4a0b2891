# Synthesis of one level for the slow corner

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

source flow/common/cells.tcl
source flow/$level/config.tcl
set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first, since the first library sets the units.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach block $blocks {
  read_liberty [file dirname $build]/$block/${block}_slow.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $pdk/sg13g2_sram/lef/$macro.lef
}

set_dont_use -quiet $synthesis_dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# Design rules
# Registers stay as written, so the RTL check can pair them by name, and no
# register may hold its complement, which equivalence would reject.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach block $blocks {
  read_rtl -blackbox $block
}
foreach directory $::env(SYNTH_INCLUDES) {
  read_rtl -include $directory
}
read_rtl -top $level {*}$::env(SYNTH_FILES)
link_design $level

read_sdc -read_dir /opt/signoff flow/$level/$level.sdc

synthesize -stages $build/synth_stages

write_netlist $build/synth.v
report_cell_usage > $build/reports/synth_cells.rpt
report_design_area > $build/reports/synth_area.rpt
report_checks -path_count 20 > $build/reports/synth_timing.rpt
report_wns
report_tns
