# Netlist and parasitics of one level from its DEF, for timing runs outside sign-off

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(VIEWS_OUT)
file mkdir $out/layout $out/parasitics

# Technology
# The kit's and the platform's technology LEFs name their generated via
# rules differently (viaTop1Array against viagen56), and a DEF reads only
# with the one it was written from.
set channel [open $::env(VIEWS_DEF)]
set header ""
while {[gets $channel line] >= 0 && ![string match "END VIAS*" $line] && ![string match "COMPONENTS *" $line]} {
  append header $line \n
}
close $channel
if {[regexp {VIARULE viagen} $header]} {
  read_lef $platform/lef/sg13g2_tech.lef
} else {
  read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
}

# Views
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach block [split [string trim [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]] {
  if {[string match *.lef $block]} { read_lef $block } else { read_liberty $block }
}
read_def $::env(VIEWS_DEF)

# Parasitics
# A routed DEF is extracted. A placed one gets the platform's wire estimate,
# which is one set of values for every corner.
source $platform/setRC.tcl
if {[llength [[ord::get_db_block] getNets]] > 0 && [regexp {_route|_final} [file tail $::env(VIEWS_DEF)]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/parasitics/slow.spef
  set source "extracted from [file tail $::env(VIEWS_DEF)]"
} else {
  estimate_parasitics -placement -spef_file $out/parasitics/slow.spef
  set source "estimated on the placement of [file tail $::env(VIEWS_DEF)]"
}
file copy -force $out/parasitics/slow.spef $out/parasitics/fast.spef

# Netlist
write_verilog $out/layout/final.v
set label [open $out/parasitics/SOURCE w]
puts $label "DRY RUN, $source, the same for slow and fast"
close $label
