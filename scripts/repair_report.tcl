# Hold buffer chains, their endpoints and the SRAM clock arrival of one layout

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

set out [setting REPAIR_OUT]
set tag [setting REPAIR_TAG]
set parts [setting REPAIR_PARTS]
file mkdir $out

# Layout and timing views
# A saved database carries its own LEF. A DEF needs the technology, cell,
# SRAM and block LEF files first.
foreach liberty [setting REPAIR_LIBERTY] {
  read_liberty [readable $liberty]
}
if {[info exists ::env(REPAIR_DB)] && $::env(REPAIR_DB) ne ""} {
  read_db [readable $::env(REPAIR_DB)]
  set layout $::env(REPAIR_DB)
} else {
  foreach lef [setting REPAIR_LEFS] {
    read_lef [readable $lef]
  }
  set layout [readable [setting REPAIR_DEF]]
  read_def $layout
}

# Parasitics
# Without a SPEF the wires are estimated from placement, as the flow does
# between clock tree and routing.
if {[info exists ::env(REPAIR_SPEF)] && $::env(REPAIR_SPEF) ne ""} {
  read_spef [readable $::env(REPAIR_SPEF)]
  set parasitics $::env(REPAIR_SPEF)
} else {
  source [readable [setting REPAIR_RC]]
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc [readable [setting REPAIR_SDC]]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model from before set_load. Reading the parasitics again drops it,
# which moves some paths by a few picoseconds.
if {$parasitics eq "estimated from placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set worst_hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
set worst_setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
set channel [open $out/$tag.session.txt w]
puts $channel "layout\t$layout"
puts $channel "parasitics\t$parasitics"
puts $channel "sdc\t$::env(REPAIR_SDC)"
puts $channel "liberty\t$::env(REPAIR_LIBERTY)"
puts $channel "worst_setup\t$worst_setup"
puts $channel "worst_hold\t$worst_hold"
close $channel

proc slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.4f $value]
}

proc owner {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_full_name [get_property $pin instance]]
}

proc loads {net} {
  set found [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend found $port }
  }
  return $found
}

proc drivers {net} {
  set found [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { lappend found $port }
  }
  return $found
}

proc pin_row {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port [get_property $pin direction]]
  }
  set instance [get_property $pin instance]
  return [list [get_full_name $pin] [get_property $instance ref_name] [get_property [get_property $pin liberty_port] name]]
}

# Hold buffer chains
# A chain starts at a hold buffer whose input is not driven by another one
# and runs through the hold buffers behind it. Its endpoints are the timing
# endpoints reached from the pins where it leaves the chain.
if {"hold" in $parts} {
  set hold_cells [get_cells -quiet hold*]
  set is_hold {}
  foreach cell $hold_cells {
    dict set is_hold [get_full_name $cell] 1
  }

  set chains [open $out/$tag.hold_chains.tsv w]
  puts $chains "head\tbuffers\tdriver\tdriver_cell\tdriver_pin\texits\tendpoints"
  set endpoints {}
  foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set source [drivers [get_nets -of_objects $input]]
    if {[llength $source] != 1} { error "[get_full_name $cell]: [llength $source] drivers on its input" }
    if {[dict exists $is_hold [owner $source]]} continue

    set members {}
    set exits {}
    set front [list $cell]
    while {[llength $front]} {
      set next {}
      foreach member $front {
        lappend members [get_full_name $member]
        set output [get_pins -of_objects $member -filter "direction == output"]
        foreach load [loads [get_nets -of_objects $output]] {
          if {[dict exists $is_hold [owner $load]]} {
            lappend next [get_property $load instance]
          } else {
            lappend exits $load
          }
        }
      }
      set front $next
    }
    if {![llength $exits]} { error "[get_full_name $cell]: chain without loads" }

    set reached {}
    foreach pin [get_fanout -from $exits -endpoints_only -flat] {
      set name [get_full_name $pin]
      dict set endpoints $name $pin
      lappend reached $name
    }
    lassign [pin_row $source] driver driver_cell driver_pin
    puts $chains [join [list [get_full_name $cell] [join $members ,] $driver $driver_cell $driver_pin \
      [join [lmap pin $exits { get_full_name $pin }] ,] [join $reached ,]] \t]
  }
  close $chains

  # Endpoints of another session's chains, so that both name the same pins
  set missing 0
  if {[info exists ::env(REPAIR_ENDPOINTS)] && $::env(REPAIR_ENDPOINTS) ne ""} {
    set channel [open [readable $::env(REPAIR_ENDPOINTS)]]
    gets $channel
    while {[gets $channel line] >= 0} {
      set name [lindex [split $line \t] 0]
      if {[dict exists $endpoints $name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {[llength $pin]} {
        dict set endpoints $name $pin
      } else {
        dict set endpoints $name {}
        incr missing
      }
    }
    close $channel
  }

  set channel [open $out/$tag.hold_endpoints.tsv w]
  puts $channel "endpoint\tcell\tpin\thold_slack\tsetup_slack"
  dict for {name pin} $endpoints {
    if {$pin eq ""} {
      puts $channel "$name\tabsent\tabsent\tnone\tnone"
      continue
    }
    puts $channel [join [concat [pin_row $pin] [slack $pin min] [slack $pin max]] \t]
  }
  close $channel
  puts "hold chains of $tag: [llength $hold_cells] buffers, [dict size $endpoints] endpoints, $missing not in this layout"
}

# SRAM clock arrival and slack
# Arrival is the late rising edge at each clock pin. The launching registers
# are those whose clock pins start a path into the SRAM's inputs, the
# capturing ones those reached from its read data.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
  return $value
}

proc register_clock {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return {}
}

proc pin_groups {sram direction} {
  set groups {}
  foreach pin [get_pins -of_objects $sram -filter "direction == $direction"] {
    set name [get_property [get_property $pin liberty_port] name]
    if {[string match A_BIST* $name] || $name in {A_CLK A_DLY}} continue
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups $group $pin
  }
  return $groups
}

if {"sram" in $parts} {
  set channel [open $out/$tag.sram.tsv w]
  puts $channel "sram\trow\tcount\tmin\tmean\tmax"
  set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  if {![llength $srams]} { error "no SRAM in $layout" }
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    puts $channel [join [list $name "clock A_CLK" 1 {*}[lrepeat 3 [format %.4f [arrival $clock_pin]]]] \t]

    set inputs [pin_groups $sram input]
    set outputs [pin_groups $sram output]
    set launch {}
    foreach pin [get_fanin -to [concat {*}[dict values $inputs]] -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} { dict set launch [get_full_name $pin] $pin }
    }
    set capture {}
    foreach pin [get_fanout -from [concat {*}[dict values $outputs]] -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set clock [register_clock $pin]
      if {$clock ne ""} { dict set capture [get_full_name $clock] $clock }
    }
    foreach {row registers} [list "clock launching registers" $launch "clock capturing registers" $capture] {
      set times [lmap pin [dict values $registers] { arrival $pin }]
      if {![llength $times]} { error "$name: no $row" }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [join [list $name $row [llength $times] [format %.4f [tcl::mathfunc::min {*}$times]] \
        [format %.4f $mean] [format %.4f [tcl::mathfunc::max {*}$times]]] \t]
    }

    # Worst slack by pin group, setup and hold
    dict for {group pins} [dict merge $outputs $inputs] {
      foreach kind {max min} {
        set values {}
        foreach pin $pins {
          set value [slack $pin $kind]
          if {$value ne "none"} { lappend values $value }
        }
        set row "[dict get {max setup min hold} $kind] $group"
        if {![llength $values]} {
          puts $channel [join [list $name $row [llength $pins] none none none] \t]
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [join [list $name $row [llength $values] [tcl::mathfunc::min {*}$values] \
          [format %.4f $mean] [tcl::mathfunc::max {*}$values]] \t]
      }
    }
  }
  close $channel
  puts "SRAM rows of $tag: [llength $srams] SRAMs"
}

puts "repair report session $tag: setup $worst_setup, hold $worst_hold"
