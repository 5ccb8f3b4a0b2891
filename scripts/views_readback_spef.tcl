# A level's SPEF view read back by the timer at its own corner, beside the
# flow's nominal extraction of the same layout

source flow/common/extraction.tcl
set corner $::env(READBACK_CORNER)
set scale [dict get $wire_capacitance_scale $corner]

define_corners $corner nominal
foreach file [dict get $::env(READBACK_LIBERTY) $corner] {
  read_liberty -corner $corner $file
  read_liberty -corner nominal $file
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef -corner $corner $::env(READBACK_SPEF)
read_spef -corner nominal $::env(READBACK_NOMINAL)

# Wire capacitance of every net
# The timer applies each file's C_UNIT, so the view must read back as the
# nominal wires times the flow's scale for its corner.
set view [sta::find_scene $corner]
set nominal [sta::find_scene nominal]
set ports [lmap port [get_ports *] {get_full_name $port}]
set report [open $::env(READBACK_OUT) w]
puts $report "design $::env(READBACK_TOP)"
puts $report "corner $corner scale $scale"
foreach net [get_nets *] {
  set name [get_full_name $net]
  set kind [expr {$name in $ports ? "port" : "net"}]
  puts $report [format "%s %s %.5f %.5f" $kind $name \
    [expr {[$net wire_capacitance $view max] * 1e15}] [expr {[$net wire_capacitance $nominal max] * 1e15}]]
}
puts $report "end"
close $report
