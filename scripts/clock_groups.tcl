# Partition clock arrival by clock gate, and the skew on its worst paths

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

set out [setting CLOCK_GROUPS_OUT]
set tag [setting CLOCK_GROUPS_TAG]
file mkdir $out

# Layout, timing views and parasitics
foreach liberty [setting CLOCK_GROUPS_LIBERTY] {
  read_liberty [readable $liberty]
}
if {[info exists ::env(CLOCK_GROUPS_DB)] && $::env(CLOCK_GROUPS_DB) ne ""} {
  set layout [readable $::env(CLOCK_GROUPS_DB)]
  read_db $layout
} else {
  foreach lef [setting CLOCK_GROUPS_LEFS] {
    read_lef [readable $lef]
  }
  set layout [readable [setting CLOCK_GROUPS_DEF]]
  read_def $layout
}
set ::clock_tree_built 1
read_sdc [readable [setting CLOCK_GROUPS_SDC]]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_GROUPS_SPEF)] && $::env(CLOCK_GROUPS_SPEF) ne ""} {
  set parasitics [readable $::env(CLOCK_GROUPS_SPEF)]
  read_spef $parasitics
} else {
  source [readable [setting CLOCK_GROUPS_RC]]
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}

# Kinds of clock gate
# Names are matched in this order, so the multipliers of the projector and
# the normalizer count as multipliers and not with their units.
set gate_kinds {
  {u_multiplier\.u_product_gate}         "lane multipliers"
  {u_datapath\.u_projector\.}            "lane projector"
  {u_datapath\.u_normalizer\.}           "lane normalizer"
  {u_datapath\.u_isqrt\.}                "lane inverse square root"
  {u_datapath\.u_capture_gate}           "lane capture"
  {u_lane\.g_window\[}                   "lane windows"
  {u_lane\.g_basis\[}                    "lane bases"
  {u_lane\.(g_power\[|u_accumulate_gate)} "lane power"
  {u_lane\.(g_pending\[|u_beat_gate)}    "lane beats"
  {^u_buffer\.g_entry\[}                 "buffer entries"
  {^u_sequencer\.}                       "sequencer"
  {_sram_[0-9]+\.u_read_gate}            "SRAM read registers"
  {^(u_link_data_gate|u_result_gate)}    "link and result"
}

proc gate_kind {gate} {
  foreach {pattern kind} $::gate_kinds {
    if {[regexp $pattern $gate]} { return $kind }
  }
  return "other gates"
}

# Clock gate ahead of a net
# The walk goes back through buffers and inverters and stops at the first
# clock gate, or at the port for the free clock.
set net_gate {}
proc gate_of_net {net} {
  global net_gate
  set name [get_full_name $net]
  if {[dict exists $net_gate $name]} { return [dict get $net_gate $name] }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    set gate ""
  } else {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match *gcp* $master]} {
      set gate [get_full_name $cell]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} { error "clock net $name is driven by [get_full_name $cell] ($master)" }
      set gate [gate_of_net [get_nets -of_objects [lindex $inputs 0]]]
    }
  }
  dict set net_gate $name $gate
  return $gate
}

proc register_instance {pin_name} {
  regsub {/[^/]+$} $pin_name {} instance
  return $instance
}

# Sinks
set sinks {}
set instance_clock_pin {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]]} {
    set gate ""
    set kind "SRAM clock pins"
  } else {
    set gate [gate_of_net [get_nets -of_objects $pin]]
    set kind [expr {$gate eq "" ? "free clock" : [gate_kind $gate]}]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { error "no clock arrival at $name" }
  dict set sinks $name [list $gate $kind $late $early]
  dict set instance_clock_pin [register_instance $name] $name
}

set channel [open $out/$tag.sinks.tsv w]
puts $channel "pin\tgate\tkind\tlate\tearly"
dict for {name sink} $sinks {
  lassign $sink gate kind late early
  puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f" $name $gate $kind $late $early]
}
close $channel

# Arrival by kind and by gate
proc spread_row {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-72s %5d %7.3f %7.3f %7.3f %7.3f" $label [llength $times] $low $high $mean [expr {$high - $low}]]
}

set by_kind {}
set by_gate {}
set all_times {}
dict for {name sink} $sinks {
  lassign $sink gate kind late
  dict lappend by_kind $kind $late
  if {$gate ne ""} { dict lappend by_gate $gate $late }
  lappend all_times $late
}
set header [format "%-72s %5s %7s %7s %7s %7s" group sinks min max mean spread]
set lines [list "late rising clock arrival (ns), $tag" "layout $layout" "parasitics $parasitics" "" $header]
foreach kind [lsort [dict keys $by_kind]] {
  lappend lines [spread_row $kind [dict get $by_kind $kind]]
}
lappend lines [spread_row "all sinks" $all_times]
lappend lines "" [format "%-72s %5s %7s %7s %7s %7s %7s" gate sinks min max mean spread "at gate"]
foreach gate [lsort [dict keys $by_gate]] {
  set at_gate [get_property [get_pins $gate/CLK] arrival_max_rise]
  lappend lines "[spread_row $gate [dict get $by_gate $gate]] [format %7.3f $at_gate]"
}

# Setup paths
# Skew is the late launch arrival less the late capture arrival, so a
# positive figure is time that the tree takes from the path. A path from or
# to a port counts under that port's direction and has no skew.
proc path_row {path} {
  global sinks instance_clock_pin
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set instance [register_instance $start]
  set launch_pin [expr {[dict exists $instance_clock_pin $instance] ? [dict get $instance_clock_pin $instance] : ""}]
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture_pin [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}]
  set launch_kind "input port"
  set capture_kind "output port"
  if {$launch_pin ne ""} { lassign [dict get $sinks $launch_pin] - launch_kind launch_time }
  if {[dict exists $sinks $capture_pin]} { lassign [dict get $sinks $capture_pin] - capture_kind capture_time }
  set skew [expr {[info exists launch_time] && [info exists capture_time] ? $launch_time - $capture_time : "none"}]
  return [list $start $end $launch_kind $capture_kind $skew [get_property $path slack]]
}

set path_count [expr {[info exists ::env(CLOCK_GROUPS_PATHS)] ? $::env(CLOCK_GROUPS_PATHS) : 2000}]
set setup_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  lappend setup_rows [path_row $path]
}
set channel [open $out/$tag.setup.tsv w]
puts $channel "startpoint\tendpoint\tlaunch\tcapture\tskew\tslack"
foreach row $setup_rows {
  puts $channel [join [lmap value $row { expr {[string is double -strict $value] ? [format %.4f $value] : $value} }] \t]
}
close $channel

proc pair_table {title rows} {
  set pairs {}
  foreach row $rows {
    lassign $row - - launch capture skew slack
    dict lappend pairs "$launch -> $capture" [list $skew $slack]
  }
  set lines [list "" $title [format "%-56s %5s %8s %8s %8s" "launch -> capture" paths "worst" "skew" "max skew"]]
  foreach pair [lsort [dict keys $pairs]] {
    set values [dict get $pairs $pair]
    set skews [lmap value $values { if {[lindex $value 0] eq "none"} continue; lindex $value 0 }]
    set slacks [lmap value $values { lindex $value 1 }]
    if {[llength $skews]} {
      set skew_columns [format "%8.3f %8.3f" [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
    } else {
      set skew_columns [format "%8s %8s" - -]
    }
    lappend lines [format "%-56s %5d %8.3f %s" $pair [llength $values] [tcl::mathfunc::min {*}$slacks] $skew_columns]
  }
  return $lines
}
lappend lines {*}[pair_table "setup: worst path of the $path_count worst endpoints, slack (ns) and mean skew (ns)" $setup_rows]

# Hold buffers
# Each chain of hold buffers counts against the worst hold path of the first
# endpoint that it serves. Skew is again launch less capture, so hold
# buffers pay for a negative figure.
if {[info exists ::env(CLOCK_GROUPS_HOLD_CHAINS)] && $::env(CLOCK_GROUPS_HOLD_CHAINS) ne ""} {
  set channel [open [readable $::env(CLOCK_GROUPS_HOLD_CHAINS)]]
  gets $channel
  set hold_rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set buffers [llength [split [lindex $fields 1] ,]]
    set endpoint [lindex [split [lindex $fields end] ,] 0]
    set path [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1]
    if {![llength $path]} { error "no hold path to $endpoint" }
    set row [path_row [lindex $path 0]]
    for {set index 0} {$index < $buffers} {incr index} { lappend hold_rows $row }
  }
  close $channel
  lappend lines {*}[pair_table "hold buffers by the worst hold path of their first endpoint (one line a buffer), hold slack (ns) and mean skew (ns)" $hold_rows]
}

set channel [open $out/$tag.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
