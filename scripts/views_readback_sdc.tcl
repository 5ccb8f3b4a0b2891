# A level's constraints of one mode read back by the timer on its netlist
# and parasitics, as the SoC loads them

set top $::env(READBACK_TOP)
set corners [dict keys $::env(READBACK_LIBERTY)]
define_corners {*}$corners
dict for {corner files} $::env(READBACK_LIBERTY) {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(READBACK_NETLIST)
link_design $top
dict for {corner file} $::env(READBACK_SPEF) {
  read_spef -corner $corner $file
}

# The committed files measure the clock tree through at_mean_arrival once
# the tree is built. A file without that procedure must read as well with no
# help from it.
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(READBACK_WRITTEN)

set report [open $::env(READBACK_OUT) w]
set clock_sources {}
foreach clock [all_clocks] {
  set edges [lmap time [$clock waveform] {format %.6f [sta::time_sta_ui $time]}]
  set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
  lappend clock_sources {*}$sources
  puts $report "clock [get_name $clock] [get_property $clock period] {$edges} {$sources} propagated [$clock is_propagated]"
}

# Unconstrained endpoints
# The timer is made to search afresh first, because after the path walks of
# at_mean_arrival or reports on single pins it found no unconstrained path
# at all. Paths of the clock tree to the clock pins are left out.
sta::arrivals_invalid
foreach side {max min} {
  sta::with_output_to_variable text [list report_checks -path_delay $side -unconstrained -path_group unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1 -format summary]
  set count 0
  foreach row [lrange [split [string trim $text] \n] 2 end] {
    if {[regexp {^(\S+) } $row -> start] && $start ni $clock_sources && $row ne "No paths found."} {
      incr count
    }
  }
  puts $report "unconstrained $side $count"
}

# Port timing at each corner
# An input's arrival holds its input delays, an output's required time its
# output delays, each against the clock latency of its reference pin.
proc timing_text {command scene pin} {
  sta::with_output_to_variable text [list $command -scene $scene -digits 6 $pin]
  string map {\n { | }} [string trim $text]
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set pin [get_ports $port]
  set direction [get_property $pin direction]
  foreach scene [sta::scenes] {
    if {$direction eq "input"} {
      puts $report "port $port $scene arrival [timing_text report_arrival $scene $pin]"
    } else {
      puts $report "port $port $scene required [timing_text report_required $scene $pin]"
    }
    puts $report "port $port $scene slack [timing_text report_slack $scene $pin]"
  }
}

puts $report "end"
close $report
