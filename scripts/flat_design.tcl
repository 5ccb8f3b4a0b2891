# Both levels linked flat for one mode and corner, with each level's parasitics

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Cells and SRAMs by their Liberty
# The partition is read as its netlist. Its own Liberty must stay out of the
# session, or the top would link to the timing model instead. The cells are
# timed with the flow platform's Liberty, as sign-off and the layout time them.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Netlists
foreach netlist [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} { error "no netlist $netlist" }
  read_verilog $netlist
}
link_design -no_black_boxes presence_engine
foreach instance $instances {
  set cell [get_cells $instance]
  if {[get_property $cell ref_name] ne "clutter_partition"} { error "$instance is not linked to the partition netlist" }
}

# Parasitics
# Sign-off names each file after the kit's corner (slow_1p08V_125C.spef),
# other runs after the short name (slow.spef).
foreach level {TOP PARTITION} {
  set folder $::env(FLAT_${level}_SPEF)
  set found {}
  foreach name [list $corner $cell_corner] {
    if {[file readable $folder/$name.spef]} { lappend found $folder/$name.spef }
  }
  if {[llength $found] != 1} { error "need exactly one of $corner.spef and $cell_corner.spef in $folder" }
  set [string tolower $level]_spef [lindex $found 0]
}
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# Views made from the flow's own layouts carry a note, which marks the run.
set dry ""
set sources {}
foreach {level spef} [list top $top_spef partition $partition_spef] {
  set note [file join [file dirname $spef] SOURCE]
  if {[file readable $note]} {
    set channel [open $note]
    lappend sources "$level parasitics: [string trim [read $channel]]"
    close $channel
    set dry " (dry run)"
  } else {
    lappend sources "$level parasitics: $spef"
  }
}

# Constraints after the parasitics, so that the port budgets count from the
# extracted clock arrival
set sdc flow/presence_engine/[dict get {func presence_engine.sdc shift presence_engine_shift.sdc} $mode]
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }

# Port budgets count from the top's registers
# The top's constraints put each port delay at the mean clock arrival of the
# registers. Flat, that mean takes in the partitions' registers as well,
# which the top clocks about 0.7 ns before its own, and port hold then missed
# by 0.034 ns against a reference that the SoC never sees. Where sign-off's
# resolved constraints of the top are given, each clock keeps the reference
# register that they name.
if {[info exists ::env(FLAT_REFERENCE_SDC)]} {
  set channel [open $::env(FLAT_REFERENCE_SDC)]
  set resolved [read $channel]
  close $channel
  set references {}
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\] -m\w+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $resolved] {
    dict set references $clock $pin
  }
  if {![dict size $references]} { error "no port reference pins in $::env(FLAT_REFERENCE_SDC)" }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set hook "\nproc at_mean_arrival {clock} { list -clock \$clock -reference_pin \[get_pins \[dict get [list $references] \$clock\]\] }\n"
  if {![regsub {(\n\s*source /opt/signoff/sdc.tcl[^\n]*)} $text "\\1$hook" text]} { error "$sdc does not source the port budget helper" }
  set sdc $::env(FLAT_OUT)/flat_${mode}_$corner.sdc
  set channel [open $sdc w]
  puts $channel $text
  close $channel
  lappend sources "port references: [join [lmap {clock pin} $references {string cat "$clock at $pin"}] {, }]"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
