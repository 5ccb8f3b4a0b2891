# Routed database with setup, hold and slew broken on purpose, for the ECO's bad case

set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/common/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
source flow/common/rc.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/break.spef
foreach corner $corners {
  read_spef -corner $corner $build/break.spef
}
source flow/$level/routing_layers.tcl
global_route -start_incremental
set touched {}

# Hold
# The delay cells with the least hold slack at their outputs are taken out.
set delay_cells {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend delay_cells [list [get_full_name $cell] [get_property $output slack_min]]
}
set removed [lmap cell [lrange [lsort -real -index 1 $delay_cells] 0 $::env(BREAK_HOLD_CELLS)-1] {lindex $cell 0}]
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}

# Setup
# Every other cell on the worst paths at the slow corner that have at least
# BREAK_SETUP_SLACK in hand drops to its smallest drive. The smaller cell
# keeps the origin, so it stays legal. Paths with less in hand are left
# alone: broken on the partition's own worst paths (+0.03 ns), three ECO
# rounds ended between -0.15 and -0.05 ns, since sizing alone can't win back
# a path that repair had already sized, so such a break tests the layout's
# margin rather than the stage.
set downsized {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_min $::env(BREAK_SETUP_SLACK) -group_path_count $::env(BREAK_SETUP_PATHS) -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    # Ports have no instance, and flip-flops keep their size.
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?!sdf|dfr)\w+)_(\d+)$} $master -> base drive] || $drive == 1} {
      continue
    }
    set smaller [$db findMaster ${base}_1]
    if {$smaller ne "NULL" && [$inst getName] ni $downsized} {
      $inst swapMaster $smaller
      lappend downsized [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
}
puts "break: removed [llength $removed] delay cells, downsized [llength $downsized] cells"

# Routing of the changed nets
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
