# Swap every flop for its scan twin
# The scan twins carry two more pins, so odb cannot swap them in place: each
# flop is rebuilt under its own name with its nets. SCE goes to scan_en now,
# and SCD waits for the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]

  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"
