# Clock insertion at the top's port registers and at each partition, flat

source scripts/flat_design.tcl
set out $::env(CLOCK_OUT)
file mkdir $out

# Late arrival of the clock's rising edge at a pin, inverted or not
proc clock_arrival {pin clock} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 4 $name]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_late]} { return $rise_late }
      if {[string is double -strict $fall_late]} { return $fall_late }
    }
  }
  error "no arrival of $clock at $name"
}

proc register_instance {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} instance
  return $instance
}

# Clock pin of every register, by instance
# Spare flip-flops left unused have their clock pin on a tie cell and are no
# registers of the design.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    dict set clock_pins [register_instance $pin] $pin
  }
}

# Port registers
# Only the functional interfaces count. Scan and reset ports reach most of
# the flops and say nothing about the budgets at the boundary.
set interface {cube_* zone_* s_axi_*}
set inputs [get_ports -filter "direction == input" $interface]
set outputs [get_ports -filter "direction == output" $interface]
set input_registers {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set instance [register_instance [get_property $path endpoint]]
  if {[dict exists $clock_pins $instance]} { dict set input_registers $instance 1 }
}
set output_registers {}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
  set instance [register_instance [get_property $path startpoint]]
  if {[dict exists $clock_pins $instance]} { dict set output_registers $instance 1 }
}

# Rows of the table
set rows {}
proc add_row {group clock times} {
  global rows
  if {![llength $times]} { error "no pins for '$group' on $clock" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [format "%-32s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $group $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}

set port_times {}
foreach {group registers} [list "top input registers" $input_registers "top output registers" $output_registers] {
  foreach instance [dict keys $registers] {
    set pin [dict get $clock_pins $instance]
    if {![catch {clock_arrival $pin clk} time]} {
      dict lappend port_times "$group clk" $time
    } else {
      dict lappend port_times "$group axi_clk" [clock_arrival $pin axi_clk]
    }
  }
}
foreach clock {clk axi_clk} {
  foreach group {"top input registers" "top output registers"} {
    add_row $group $clock [expr {[dict exists $port_times "$group $clock"] ? [dict get $port_times "$group $clock"] : {}}]
  }
}

# Partitions
# The clock enters each partition at the cells on its clk port's inner net.
# Insertion inside the partition is counted from the mean arrival there.
set all_partition_times {}
foreach instance $instances {
  set entry_times [lmap pin [get_pins -of_objects [get_nets $instance/clk]] { clock_arrival $pin clk }]
  add_row "$instance clk pin" clk $entry_times
  set entry [expr {[tcl::mathop::+ {*}$entry_times] / [llength $entry_times]}]
  set times {}
  dict for {name pin} $clock_pins {
    if {[string match $instance/* $name]} { lappend times [clock_arrival $pin clk] }
  }
  add_row "$instance internal" clk [lmap time $times { expr {$time - $entry} }]
  add_row "$instance registers" clk $times
  lappend all_partition_times {*}$times
}
add_row "all partition registers" clk $all_partition_times

set title "clock arrival at $corner in $mode, late rising edge (ns)$dry"
set header [format "%-32s %-8s %6s %8s %8s %8s %8s" group clock pins min max mean skew]
set table [join [list $title {*}$sources $header {*}$rows] \n]
set channel [open $out/clock_$corner.txt w]
puts $channel $table
close $channel
puts $table
