# Scan chain order by clock leaf
# Chains are stitched by location before the clock tree exists, so most
# neighbours in a chain hang on different leaf buffers, and the skew between
# them makes the short shift paths miss hold. Once the tree stands, each run of
# window_flops flops along a chain is ordered again leaf by leaf, in the order
# in which the run first reaches each leaf, so most shift paths start and end
# on one leaf net. The flops of each chain, its ends and its direction stay.

set block [ord::get_db_block]
set window_flops 48

proc scan_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

# The flop whose Q drives a scan input, through buffers if repair put any there
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# Present chains, walked from each scan input
set next_flop [dict create]
set first_flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  set source [scan_source [$scd getNet]]
  if {$source eq ""} {
    lappend first_flops $inst
  } else {
    dict set next_flop [$source getName] $inst
  }
}

set same_before 0
set same_after 0
set hops 0
foreach first $first_flops {
  set chain [list $first]
  while {[dict exists $next_flop [[lindex $chain end] getName]]} {
    lappend chain [dict get $next_flop [[lindex $chain end] getName]]
  }

  # Leaf by leaf within each window; the last flop keeps its place.
  set order {}
  set body [lrange $chain 0 end-1]
  for {set start 0} {$start < [llength $body]} {incr start $window_flops} {
    set window [lrange $body $start [expr {$start + $window_flops - 1}]]
    set leaves {}
    set members [dict create]
    foreach inst $window {
      set leaf [scan_leaf $inst]
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $inst
    }
    foreach leaf $leaves {
      lappend order {*}[dict get $members $leaf]
    }
  }
  lappend order [lindex $chain end]

  # Shift paths
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr hops
    if {[scan_leaf [lindex $chain $i]] eq [scan_leaf [lindex $chain [expr {$i - 1}]]]} {
      incr same_before
    }
    if {[scan_leaf [lindex $order $i]] eq [scan_leaf [lindex $order [expr {$i - 1}]]]} {
      incr same_after
    }
  }

  # Stitch again from the second flop on; the first keeps the scan input.
  for {set i 1} {$i < [llength $order]} {incr i} {
    set source [lindex $order [expr {$i - 1}]]
    set scd [[lindex $order $i] findITerm SCD]
    $scd disconnect
    $scd connect [[$source findITerm Q] getNet]
  }
}

# Buffers left driving nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || $output eq ""} {
      continue
    }
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}

puts "scan order: [llength $first_flops] chains, shift paths on one leaf $same_before of $hops before, $same_after after; $removed idle buffers removed"
