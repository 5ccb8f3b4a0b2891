# Extracted wires for timing, one SPEF for each loaded corner
# Sign-off extracts once and reads the slow corner with 12% more wire
# capacitance and the fast corner with 12% less, as its SPEF headers show
# (C_UNIT 1.12 and 0.88 PF). Timed at nominal capacitance at every corner,
# the ECO met hold by 0.031 ns on shift paths between gated branches that
# sign-off then read at -0.023 ns, so each corner gets the same scaling here.
# Resistance is read as extracted at every corner, as sign-off reads it
# (R_UNIT 1 OHM). The timer sees the extracted wires only once they come back
# as a SPEF.

set wire_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
}

# A corner's copy of a nominal SPEF, its C_UNIT scaled
proc write_corner_spef {nominal corner spef} {
  set scale [dict get $::wire_capacitance_scale $corner]
  set input [open $nominal]
  set output [open $spef.part w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    file delete $spef.part
    error "$nominal has no C_UNIT line"
  }
  file rename -force $spef.part $spef
}

proc read_extracted_wires {spef} {
  extract_wires $spef
  foreach corner $::corners {
    set scaled [file rootname $spef]_$corner.spef
    write_corner_spef $spef $corner $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}
