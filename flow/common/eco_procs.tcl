# Timing figures and netlist snapshots shared by the ECO stages

# Worst slack and failing endpoints of one side at one corner
proc slack_figures {side corner} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side paths at the $corner corner"
  }
  return [list [format %.3f $worst] [llength [lsort -unique $failing]]]
}

proc timing_figures {label} {
  puts "eco: timing $label"
  report_checks -path_delay max -corner slow -digits 3
  report_checks -path_delay min -corner fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  lassign [slack_figures max slow] setup setup_failing
  lassign [slack_figures min fast] hold hold_failing
  lassign [slack_figures min slow] hold_slow hold_slow_failing
  set figures [dict create setup $setup setup_failing $setup_failing hold $hold hold_failing $hold_failing \
    hold_slow $hold_slow hold_slow_failing $hold_slow_failing \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "eco: $label: $figures"
  return $figures
}

# Table of figures, one column a timing run
proc write_figures {report titles runs} {
  puts $report [format "%-24s[string repeat " %10s" [llength $titles]]" Figure {*}$titles]
  foreach {name label} {setup "Worst setup slack (ns)" setup_failing "Setup violators" hold "Worst hold slack (ns)"
      hold_failing "Hold violators" hold_slow "Hold at slow (ns)" hold_slow_failing "Hold violators, slow"
      slew "Slew violators" capacitance "Capacitance violators" fanout "Fanout violators"} {
    puts $report [format "%-24s[string repeat " %10s" [llength $runs]]" $label {*}[lmap run $runs {dict get $run $name}]]
  }
  puts $report ""
}

# Pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Master, place and orientation of every cell
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $places
}
