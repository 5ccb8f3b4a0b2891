# Setup and hold of a level's filled final layout with the flow's extraction

set level $::env(LEVEL)
set database $::env(FILLED_DB)
set sdc $::env(FILLED_SDC)
set report_file $::env(FILLED_REPORT)
set work [file rootname $report_file]
file mkdir [file dirname $report_file]

source flow/$level/config.tcl
source flow/common/kit.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
source flow/common/extraction.tcl

# A layout without fill is not the one that goes to the foundry.
set fill_shapes [llength [[ord::get_db_block] getFills]]
if {$fill_shapes == 0} {
  set report [open $report_file w]
  puts $report "FAIL  $level: no metal fill in $database"
  close $report
  exit 1
}

read_extracted_wires $work.spef
file delete $work.spef

# Worst slack, total negative slack and failing endpoints of one check
proc check_figures {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side paths at the $corner corner"
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    if {![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint]} {
      dict set failing $endpoint $slack
    }
  }
  set total 0.0
  foreach slack [dict values $failing] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $failing]]
}

set lines [list "$level: [file tail $database], $fill_shapes fill shapes, [file tail $sdc]"]
lappend lines [format "      %-8s %-6s %12s %10s %10s" Corner Check "Worst (ns)" "TNS (ns)" Failing]
set misses 0
foreach {side corner check} {max slow setup min fast hold} {
  lassign [check_figures $side $corner] worst total failing
  set verdict pass
  if {$worst < 0} {
    set verdict FAIL
    incr misses
  }
  lappend lines [format "%-5s %-8s %-6s %+12.3f %10.3f %10d" $verdict $corner $check $worst $total $failing]
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
exit [expr {$misses ? 1 : 0}]
