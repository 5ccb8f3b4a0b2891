# A block's Liberty read back by the timer, one library a corner, as the SoC
# loads them

set top $::env(READBACK_TOP)
set corners [dict keys $::env(READBACK_CORNERS)]
define_corners {*}$corners
dict for {corner liberty} $::env(READBACK_CORNERS) {
  read_liberty -corner $corner $liberty
}
read_verilog $::env(READBACK_WRAPPER)
link_design soc_wrapper

set report [open $::env(READBACK_OUT) w]
puts $report "linked [llength [get_pins u_block/*]]"
foreach library [get_libs *] {
  set cell [lindex [get_lib_cells [get_name $library]/$top] 0]
  if {$cell eq ""} {
    puts $report "library [get_name $library] none"
    continue
  }
  puts $report "library [get_name $library] [get_name $cell]"

  # Ports bit by bit, supplies left out
  foreach port [get_lib_pins [get_name $library]/$top/*] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      puts $report "port [get_name $port] [get_property $port direction]"
    }
  }

  foreach arcs [$cell timing_arc_sets] {
    set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] name]}]
    puts $report "arc [string map {{ } _} [$arcs role]] $from [[$arcs to] name]"
  }
}
close $report
