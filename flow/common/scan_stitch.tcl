# Stitch the scan flops into chains by location
# The flops are cut into horizontal bands of equal count, one chain each, and
# each band is walked in an even number of strips, west and back east, so a
# chain starts and ends on the east side where the scan pins sit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports {scan_in[*]}]]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set center [[$inst getBBox] getBox]
    lappend flops [list $inst [expr {([$center xMin] + [$center xMax]) / 2}] [expr {([$center yMin] + [$center yMax]) / 2}]]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set flop_count [llength $flops]

# Q net of a flop, made where only Q_N was used
proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# A flop whose Q feeds only the D pin of another flop is a synchronizer's
# first stage or a plain delay, and must not end a chain.
proc ends_badly {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]

  # Strips about 20 um high, always an even number
  set height [expr {([lindex $band 0 2] - [lindex $band end 2]) / double($dbu)}]
  set strip_count [expr {max(2, 2 * round($height / 40.0))}]
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set strip_flops [lrange $band [expr {$strip * [llength $band] / $strip_count}] [expr {($strip + 1) * [llength $band] / $strip_count - 1}]]
    if {$strip % 2 == 0} {
      set strip_flops [lsort -integer -decreasing -index 1 $strip_flops]
    } else {
      set strip_flops [lsort -integer -increasing -index 1 $strip_flops]
    }
    foreach flop $strip_flops {
      lappend order [lindex $flop 0]
    }
  }
  if {[ends_badly [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Scan input
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  [[lindex $order 0] findITerm SCD] connect $input_net

  # Flop to flop
  for {set i 1} {$i < [llength $order]} {incr i} {
    set net [scan_output_net $block [lindex $order [expr {$i - 1}]]]
    [[lindex $order $i] findITerm SCD] connect $net
  }

  # Scan output, taking the port off its constant driver
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  $output_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  $output_port connect [scan_output_net $block [lindex $order end]]

  puts "scan chain $chain: [llength $order] flops, $strip_count strips"
}
