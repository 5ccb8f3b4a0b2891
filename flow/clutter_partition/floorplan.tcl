# clutter_partition floorplan: outline, SRAMs, pins, scan flops and grid

source flow/clutter_partition/config.tcl
source flow/common/kit.tcl

read_verilog $::env(STAGE_IN)
link_design clutter_partition
read_sdc flow/clutter_partition/clutter_partition.sdc
source flow/common/rc.tcl

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/common/tracks.tcl
set_routing_layers -signal Metal1-Metal5

# SRAMs
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != [llength $sram_places]} {
  error "found [llength $srams] SRAMs for [llength $sram_places] places"
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $srams place $sram_places {
  lassign $place x y orientation
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at %.2f %.2f to %.2f %.2f, %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orientation]
}

# Halos and pin bands
# Rows are cut back from every SRAM, and the band in front of each pin edge
# is kept half empty so the router reaches all of its Metal2 pins.
cut_rows -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu) + [lindex $sram_halo 0]}]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] / double($dbu)}]
  } else {
    set bottom [expr {[$box yMin] / double($dbu) - $sram_pin_band}]
  }
  create_blockage -region [list $left $bottom $right [expr {$bottom + $sram_pin_band}]] -max_density 50
}

# Pins
set link_pins [get_ports {link_valid link_first link_data[*] link_credit}]
set result_pins [get_ports {result_valid result_data[*]}]
set control_pins [get_ports {clk rst_n cfg_* test_mode scan_en scan_in[*] scan_out[*]}]
set pin_region right:[lindex $pin_edge_span 0]-[lindex $pin_edge_span 1]
set_io_pin_constraint -pin_names [concat $link_pins $result_pins $control_pins] -region $pin_region
foreach bus {link_data result_data} {
  set bits [lsort -dictionary [lmap port [get_ports $bus\[*\]] {get_property $port name}]]
  set_io_pin_constraint -pin_names [get_ports $bits] -group -order
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# Scan flops go in before the grid.
source flow/common/scan_swap.tcl

# Power grid
source flow/clutter_partition/pdn.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
report_design_area
