# Netlist edits on spare cells for a metal-only ECO
#
# A signal is a net of the routed database. The change is written as gates
# whose inputs are existing registers, pins or gates of the change, and each
# gate is wired from the free spare cell of its kind that lies nearest its
# inputs. No cell is added, removed, resized or moved.

set spare_prefix spare_
if {![info exists spare_flop_master]} {
  set spare_flop_master sg13g2_dfrbp_1
}
set spare_used {}
set spare_taken {}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flip-flops of a register by its RTL name: the one that synthesis named
# after it, and the copies that it or the repair cloned from it
proc register_insts {name} {
  set block [ord::get_db_block]
  # The database keeps the netlist's escaped brackets in cell names.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [list $inst]
  }
  set found {}
  foreach inst [$block getInsts] {
    # Tie cells of the flip-flop's pins carry its name too.
    if {[string first "$name\$" [$inst getName]] == 0 && [$inst findITerm D] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "register $name: no flip-flop matches"
  }
  return [lsort -command {apply {{a b} {expr {[string length [$a getName]] - [string length [$b getName]]}}}} $found]
}

proc register_inst {name} {
  return [lindex [register_insts $name] 0]
}

proc register_net {name} {
  set net [[[register_inst $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register $name: Q is not connected"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Worst setup slack of the paths through a net, at the slow corner
proc net_slack {net} {
  if {[dict exists $::net_slacks [$net getName]]} {
    return [dict get $::net_slacks [$net getName]]
  }
  set worst 1e9
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
        # A register's output starts its paths, which -through does not find.
        set pin [get_pins [$iterm getName]]
        set paths [find_timing_paths -path_delay max -corner slow -through $pin]
        if {[llength $paths] == 0} {
          set paths [find_timing_paths -path_delay max -corner slow -from $pin]
        }
        foreach path $paths {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
    }
  }
  dict set ::net_slacks [$net getName] $worst
  return $worst
}
set net_slacks {}

# A new load may go only on a net with this much setup slack, so that no
# path of the base layout is slowed below it.
set tap_min_slack 1.0

proc net_feeds_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The net itself or a net of its buffer tree, whichever has its driver
# nearest the point and room for one more load under the fanout limit of 8
proc tree_tap {net point {leaves_only 0}} {
  if {[net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    return $net
  }
  # Through buffers and pairs of inverters, so that every candidate carries
  # the net's own value
  set candidates [list $net]
  set queue [list $net 0]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current parity]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [string match ${::spare_prefix}* [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set branch [[$inst findITerm X] getNet]
        set branch_parity $parity
      } elseif {[string match sg13g2_inv_* $master]} {
        set branch [[$inst findITerm Y] getNet]
        set branch_parity [expr {1 - $parity}]
      } else {
        continue
      }
      if {$branch eq "NULL" || [dict exists $seen [$branch getName]]} {
        continue
      }
      dict set seen [$branch getName] 1
      if {$branch_parity == 0} {
        lappend candidates $branch
      }
      lappend queue $branch $branch_parity
    }
  }
  set best NULL
  set best_distance {}
  foreach candidate $candidates {
    if {[net_load_count $candidate] >= 8 || ($leaves_only && [net_feeds_buffer $candidate])} {
      continue
    }
    set driver [net_driver $candidate]
    if {$driver eq "NULL"} {
      continue
    }
    # Short of slack, a net is taken only if no branch has enough, and then
    # the one with the most.
    set short 0
    if {!$leaves_only && [string first eco_ [$candidate getName]] != 0} {
      set short [expr {min(0.0, [net_slack $candidate] - $::tap_min_slack)}]
    }
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "NULL" || $short > $best_short || ($short == $best_short && $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
      set best_short $short
    }
  }
  if {$best eq "NULL"} {
    error "no net of [$net getName]'s tree has room for another load"
  }
  return $best
}

proc mean_point {insts} {
  set xs [lmap inst $insts {lindex [inst_center $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_center $inst] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Mean place of the cells that a gate joins
proc signal_point {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [inst_center $driver] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no placed driver among [lmap net $nets {$net getName}]"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The nearest free spare of the given masters, and its distance in database
# units
proc spare_nearest {masters point} {
  if {![info exists ::spare_cells]} {
    set ::spare_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first $::spare_prefix [$inst getName]] == 0} {
        dict lappend ::spare_cells [[$inst getMaster] getName] $inst
      }
    }
  }
  set best NULL
  set best_distance {}
  foreach master $masters {
    if {![dict exists $::spare_cells $master]} {
      continue
    }
    foreach inst [dict get $::spare_cells $master] {
      if {[dict exists $::spare_used [$inst getName]]} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc spare_take {masters point purpose} {
  lassign [spare_nearest $masters $point] best best_distance
  if {$best eq "NULL"} {
    error "no free spare of $masters left for $purpose"
  }
  dict set ::spare_used [$best getName] $purpose
  set master [[$best getMaster] getName]
  # Spares are kept from every repair by dont_touch, which also locks their
  # pins. It comes off for the wiring and goes back on at the end.
  $best setDoNotTouch 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend ::spare_taken [list [$best getName] $master $purpose [format %.1f [expr {$best_distance / double($dbu)}]]]
  return $best
}

# Moves a pin from its tie or net to another net
proc rewire {iterm net} {
  set present [$iterm getNet]
  if {$present ne "NULL"} {
    # The spares' tie nets are dont_touch too.
    set locked [$present isDoNotTouch]
    $present setDoNotTouch 0
    $iterm disconnect
    $present setDoNotTouch $locked
  }
  set locked [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $locked
}

# A gate of the change: a spare of the master, its inputs on the given nets
# and its output on a new net
proc spare_gate {name master inputs {point {}}} {
  set block [ord::get_db_block]
  if {$point eq ""} {
    set point [signal_point [dict values $inputs]]
  }
  set inst [spare_take $master $point $name]
  set output [odb::dbNet_create $block eco_$name]
  dict for {pin net} $inputs {
    dict set inputs $pin [tree_tap $net [inst_center $inst]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL" && $pin ni {Q_N}} {
        $iterm connect $output
      }
    } elseif {[dict exists $inputs $pin]} {
      rewire $iterm [dict get $inputs $pin]
    } else {
      error "$name: input $pin of $master left without a net"
    }
  }
  return $output
}

# Setup slack at a register's D pin, at the slow corner
proc register_slack {register} {
  set worst {}
  foreach flop [register_insts $register] {
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins "[$flop getName]/D"]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Halfway between a flip-flop and the driver of its D input
proc register_gate_point {flop input} {
  set point [inst_center $flop]
  set driver [net_driver $input]
  if {$driver ne "NULL"} {
    lassign [inst_center $driver] x y
    set point [list [expr {([lindex $point 0] + $x) / 2}] [expr {([lindex $point 1] + $y) / 2}]]
  }
  return $point
}

# Registers in the order that leaves the most setup slack: the register
# whose slack, less the wire to its nearest free spare, is least takes that
# spare first. Slacks in ns, the wire cost in ns per um.
proc assign_order {register_slacks masters cost_per_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set order {}
  set taken {}
  set left [dict keys $register_slacks]
  while {[llength $left] > 0} {
    set worst {}
    set worst_margin {}
    foreach register $left {
      set flop [register_inst $register]
      set point [register_gate_point $flop [[$flop findITerm D] getNet]]
      lassign [spare_nearest_excluding $masters $point $taken] spare distance
      set margin [expr {[dict get $register_slacks $register] - $cost_per_um * $distance / double($dbu)}]
      if {$worst eq "" || $margin < $worst_margin} {
        set worst $register
        set worst_margin $margin
        set worst_spare $spare
      }
    }
    lappend order $worst
    lappend taken [$worst_spare getName]
    set left [lsearch -all -inline -exact -not $left $worst]
  }
  return $order
}

proc spare_nearest_excluding {masters point excluded} {
  set saved $::spare_used
  foreach name $excluded {
    dict set ::spare_used $name planned
  }
  set found [spare_nearest $masters $point]
  set ::spare_used $saved
  return $found
}

# A gate between a register's D pin and its present input. The kinds are
# tried nearest first: an AND2 or an AND3 with its third input high for
# "and", an OR2 for "or". The other input is wired later when it is NULL.
# Returns the pins that take the other input.
proc gate_register_input {register function other {select NULL}} {
  set pins {}
  set copy 0
  foreach flop [register_insts $register] {
    set d [$flop findITerm D]
    set present [$d getNet]
    if {$present eq "NULL"} {
      error "[$flop getName]: D is not connected"
    }
    $d disconnect
    set name [string map {. _ [ _ ] {} $ {}} $register]_d[expr {$copy ? "_$copy" : ""}]
    set point [register_gate_point $flop $present]
    if {$function eq "and"} {
      set masters [expr {$select eq "NULL" ? {sg13g2_and2_1 sg13g2_and3_1} : {sg13g2_and2_1 sg13g2_and3_1 sg13g2_mux2_1}}]
    } else {
      set masters {sg13g2_or2_1}
    }
    set inst [spare_take $masters $point $name]
    set output [odb::dbNet_create [ord::get_db_block] eco_$name]
    rewire [$inst findITerm X] $output
    switch [[$inst getMaster] getName] {
      sg13g2_mux2_1 {
        # X = S ? A1 : A0, with A1 tied low
        rewire [$inst findITerm A0] $present
        rewire [$inst findITerm S] [tree_tap $select [inst_center $inst]]
      }
      sg13g2_and3_1 {
        rewire [$inst findITerm A] $present
        rewire [$inst findITerm C] [spare_tie_high [inst_center $inst]]
        lappend pins [$inst findITerm B]
      }
      default {
        rewire [$inst findITerm A] $present
        lappend pins [$inst findITerm B]
      }
    }
    if {$other ne "NULL"} {
      foreach pin $pins {
        rewire $pin [tree_tap $other [inst_center $inst]]
      }
      set pins {}
    }
    rewire $d $output
    incr copy
  }
  return $pins
}

# The tie-high of the spare island nearest the point
proc spare_tie_high {point} {
  set tie [lindex [spare_nearest sg13g2_tiehi $point] 0]
  if {$tie eq "NULL"} {
    error "no spare tie-high cell"
  }
  return [[$tie findITerm L_HI] getNet]
}

# Spares taken by the change keep dont_touch, as those left do
proc spare_lock {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::spare_used] {
    [$block findInst $name] setDoNotTouch 1
  }
}

# A leaf of a clock tree near the point with room for one more sink: from the
# given leaf, up one buffer at a time until a branch has one
proc clock_leaf_tap {leaf point} {
  set branch $leaf
  for {set level 0} {$level < 4} {incr level} {
    set driver [net_driver $branch]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set branch [[$driver findITerm A] getNet]
    if {![catch {tree_tap $branch $point 1} tap]} {
      return $tap
    }
  }
  error "no leaf of [$leaf getName]'s branch has room for another sink"
}

# A register of the change on a spare flip-flop: D on the given net, the
# clock from the leaf nearest it, RESET_B held high, Q and Q_N on new nets
proc spare_register {name input leaf {point {}}} {
  set block [ord::get_db_block]
  if {$point eq ""} {
    set point [signal_point [list $input]]
  }
  set flop [spare_take $::spare_flop_master $point $name]
  set point [inst_center $flop]
  set outputs [dict create Q [odb::dbNet_create $block eco_$name] Q_N [odb::dbNet_create $block eco_${name}_inverted]]
  foreach iterm [$flop getITerms] {
    switch [[$iterm getMTerm] getName] {
      D { rewire $iterm $input }
      CLK { rewire $iterm [clock_leaf_tap $leaf $point] }
      RESET_B { rewire $iterm [spare_tie_high $point] }
      Q { rewire $iterm [dict get $outputs Q] }
      Q_N { rewire $iterm [dict get $outputs Q_N] }
    }
  }
  return $outputs
}
