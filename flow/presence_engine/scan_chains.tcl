# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports {scan_in[*]}]]
set strip_height [expr {round(40.0 * $dbu)}]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Q net of a flop, made where only Q_N was used
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# A flop whose Q feeds only the D pin of another flop is a synchronizer's
# first stage, and must not hand the chain to another clock or a partition.
proc synchronizer_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}
}

proc safe_end {order} {
  if {[llength $order] > 1 && [synchronizer_stage [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

# Takes a pin off its net. A tie cell left driving nothing goes, and so does
# a net left with no pins.
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads [llength [$net getBTerms]]
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    }
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Serpentine through a set of flops in strips, from the far end towards the
# partition's pins at entry_y.
proc serpentine {flops entry_y strip_height} {
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {[lindex $flop 2] / $strip_height}] $flop
  }
  set ranked {}
  foreach key [dict keys $strips] {
    lappend ranked [list $key [expr {abs(($key + 0.5) * $strip_height - $entry_y)}]]
  }
  set keys [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]
  set order {}
  set direction -increasing
  foreach key $keys {
    foreach flop [lsort -integer $direction -index 1 [dict get $strips $key]] {
      lappend order [lindex $flop 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Partition scan pins
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set partition [$block findInst u_partition_[expr {$chain / 2}]]
  set first_chain [expr {2 * ($chain % 2)}]
  set pin [$partition findITerm "scan_in\[$first_chain\]"]
  lappend entries [center [$pin getBBox]]
}

# Top flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by '$clocks', not by one clock"
  }
  lappend flops [list $inst {*}[center [$inst getBBox]] $clocks]
}

# Flops to partitions
# Each flop goes to the nearest partition with room left, those with the
# clearest choice first, so every partition takes a quarter.
set partition_count [expr {$chain_count / 2}]
set room [expr {int(ceil([llength $flops] / double($partition_count)))}]
set ranked {}
foreach flop $flops {
  lassign $flop inst x y
  set distances {}
  for {set p 0} {$p < $partition_count} {incr p} {
    lassign [lindex $entries [expr {2 * $p}]] entry_x entry_y
    lappend distances [list $p [expr {abs($x - $entry_x) + abs($y - $entry_y)}]]
  }
  set distances [lsort -integer -index 1 $distances]
  set regret [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}]
  lappend ranked [list $flop $regret [lmap item $distances {lindex $item 0}]]
}
set groups [dict create]
foreach item [lsort -integer -decreasing -index 1 $ranked] {
  lassign $item flop regret choices
  foreach p $choices {
    if {![dict exists $groups $p] || [llength [dict get $groups $p]] < $room} {
      dict lappend groups $p $flop
      break
    }
  }
}

# Segments
# Chain k enters partition k/2 at scan_in[k], as the RTL connects it, runs
# through that partition's chains 2(k mod 2) and 2(k mod 2)+1, and then
# through its segment of top flops to scan_out[k]. The partition's scan pins
# thus keep the drivers they have in the RTL. A partition's flops split by
# height between its two chains, the lower half to the chain whose pin lies
# lower. Within a segment the clk flops come first, then a lockup latch, then
# the axi_clk flops.
set tie_high [$db findMaster [lindex $tie_high_cell 0]]
set lockup [$db findMaster sg13g2_dllrq_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set p [expr {$chain / 2}]
  set sibling [expr {$chain ^ 1}]
  set group [lsort -integer -index 2 [expr {[dict exists $groups $p] ? [dict get $groups $p] : {}}]]
  set half [expr {[llength $group] / 2}]
  set lower [expr {[lindex $entries $chain 1] <= [lindex $entries $sibling 1]}]
  set segment [expr {$lower ? [lrange $group 0 [expr {$half - 1}]] : [lrange $group $half end]}]

  set partition [$block findInst u_partition_$p]
  set first_chain [expr {2 * ($chain % 2)}]
  set second_chain [expr {$first_chain + 1}]
  set first_in [$partition findITerm "scan_in\[$first_chain\]"]
  set first_out [$partition findITerm "scan_out\[$first_chain\]"]
  set second_in [$partition findITerm "scan_in\[$second_chain\]"]
  set second_out [$partition findITerm "scan_out\[$second_chain\]"]
  set exit_y [lindex [center [$second_out getBBox]] 1]

  set axi_flops {}
  set clk_flops {}
  foreach flop $segment {
    switch [lindex $flop 3] {
      axi_clk {lappend axi_flops $flop}
      clk {lappend clk_flops $flop}
      default {error "[[lindex $flop 0] getName] is on [lindex $flop 3], not on clk or axi_clk"}
    }
  }
  set clk_order [safe_end [lreverse [serpentine $clk_flops $exit_y $strip_height]]]
  set axi_order [safe_end [lreverse [serpentine $axi_flops $exit_y $strip_height]]]

  # Into the partition's two chains
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  foreach iterm [list {*}[$net getITerms] $first_in $first_out $second_in $second_out] {
    detach $iterm
  }
  $first_in connect $net
  set link [odb::dbNet_create $block "scan_link_$chain"]
  $first_out connect $link
  $second_in connect $link
  set net [odb::dbNet_create $block "scan_return_$chain"]
  $second_out connect $net

  foreach inst $clk_order {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # Lockup latch
  # The latch holds the last clk bit, from a top flop or from the partition,
  # through the high phase of clk, so skew between the two trees cannot lose
  # it.
  set latches 0
  if {[llength $axi_order]} {
    if {[llength $clk_order]} {
      set clock_net [[[lindex $clk_order end] findITerm CLK] getNet]
      set anchor [[lindex $clk_order end] getBBox]
    } else {
      set clock_net [[$partition findITerm clk] getNet]
      set anchor [[lindex $axi_order 0] getBBox]
    }
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
    set high [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain"]
    set high_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
    [$high findITerm [lindex $tie_high_cell 1]] connect $high_net
    [$latch findITerm RESET_B] connect $high_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $net
    foreach inst [list $latch $high] {
      $inst setLocation [$anchor xMin] [$anchor yMin]
      $inst setPlacementStatus PLACED
    }
    set latches 1
  }

  foreach inst $axi_order {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # Out at the port
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$output_port getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      detach $iterm
    }
    $output_port disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $output_port connect $net

  puts "scan chain $chain: u_partition_$p chains $first_chain and $second_chain, then [llength $clk_order] clk flops, $latches lockup latch and [llength $axi_order] axi_clk flops"
}
