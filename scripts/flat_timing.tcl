# Setup and hold of the top and its four partitions as one netlist

source scripts/flat_design.tcl
set out $::env(FLAT_OUT)
set run $out/${mode}_$corner
file mkdir $out

# Reads a report back, failing when the expected line is not in it.
proc report_value {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp $pattern $text -> value]} { error "no '$pattern' in $file" }
  return $value
}

# Annotation
# A loaded net that no SPEF covers would be timed as a bare pin load, so a
# single one fails the run. Drivers without loads (unused inputs, spare
# outputs) have no parasitics to read and are left out.
proc load_count {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports]}]
}
report_parasitic_annotation -report_unannotated > $run.annotation.rpt
set channel [open $run.annotation.rpt]
set lines [split [read $channel] \n]
close $channel
set unannotated {}
set partial {}
set section ""
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    # A name the lookup can't take counts as loaded, so it fails the run.
    if {[catch {load_count $driver} loads] || $loads > 0} { lappend $section $driver }
  } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
    error "unexpected line in $run.annotation.rpt: $line"
  }
}
if {$section ne "partial"} { error "no annotation summary in $run.annotation.rpt" }

# Slack
set rows {}
set failed [expr {[llength $unannotated] + [llength $partial] > 0}]
foreach {check side} {setup max hold min} {
  report_worst_slack -$side -digits 3 > $run.$check.wns
  report_tns -$side -digits 3 > $run.$check.tns
  set wns [report_value $run.$check.wns {worst slack \S+ (-?[0-9.]+)}]
  set tns [report_value $run.$check.tns {tns \S+ (-?[0-9.]+)}]
  report_checks -path_delay $side -group_path_count 20 -digits 3 > $run.$check.rpt

  # Failing endpoints, and those of them on paths to or from a top port
  set failing 0
  set at_ports 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] >= 0} continue
    incr failing
    foreach end {startpoint endpoint} {
      if {![string match */* [get_full_name [get_property $path $end]]]} { incr at_ports; break }
    }
  }
  lappend rows [format "%-6s %-6s %-6s %9.3f %11.3f %8d %8d" $mode $corner $check $wns $tns $failing $at_ports]
  if {$wns < 0} { set failed 1 }
}

# Summary
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set summary [join [list \
  "netlists: $::env(FLAT_TOP_NETLIST) with 4 x $::env(FLAT_PARTITION_NETLIST)" \
  {*}$sources \
  "loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 4]" \
  "partly annotated: [llength $partial] [lrange $partial 0 4]" \
  [format "%-6s %-6s %-6s %9s %11s %8s %8s" mode corner check "WNS (ns)" "TNS (ns)" failing "at ports"] \
  {*}$rows \
  "FLAT TIMING $verdict $mode $corner$dry"] \n]
set channel [open $run.txt w]
puts $channel $summary
close $channel
puts $summary
if {$failed} { exit 1 }
