# Layout picture of a DEF for the run records

set level $::env(LEVEL)
source flow/$level/config.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef [file dirname $::env(BUILD_DIR)]/$block/$block.lef
}
read_def $::env(IMAGE_IN)

# Rails and straps hide the cells at this size.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE_OUT)
