# Tile reassembly with the ECO'd engine

source [file dirname [info script]]/../flow/tile/settings.tcl
set frozen_dir $::env(FROZEN_TILE)
set out $::env(ECO_TILE_BUILD)/6_final
set margin $::env(ECO_TILE_MARGIN)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the frozen final database with the ECO'd engine's timing views. The
# engine's abstract is unchanged, so every block, cell and wire stays where the
# frozen tile has it.
read_libraries
read_db $frozen_dir/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set engines [get_cells -filter "ref_name == $engine"]
puts "tile.tcl: [llength $engines] engines timed by the views in $engine_views"

# Extract the frozen routes and time them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef

# Return the worst slack of the paths through a set of pins at one corner
proc worst_through {pins delay corner} {
  set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    error "tile.tcl: no $delay path through the engine pins at $corner"
  }
  get_property [lindex $paths 0] slack
}

# Write the engine port paths, which alone see the new views, and the
# stage's figures with them
proc report_engine_ports {stage} {
  global out engines
  set pins [get_pins -of_objects $engines]
  report_checks -path_delay max -scenes ss -through $pins -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $out/engine_ports_setup_ss.rpt
  report_checks -path_delay min -scenes ff -through $pins -group_path_count 10 -digits 1 \
    > $out/engine_ports_hold_ff.rpt
  report_stage_figures $out $stage
  set figures [open $out/$stage.figures a]
  puts $figures "engine_port_setup_ss_ps [worst_through $pins max ss]"
  puts $figures "engine_port_hold_ff_ps [worst_through $pins min ff]"
  puts $figures "max_slew_violations [sta::max_slew_violation_count]"
  puts $figures "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $figures "max_fanout_violations [sta::max_fanout_violation_count]"
  close $figures
}

# Time the reassembled tile
report_clock_tree $out/tree.rpt
report_engine_ports reassembled
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "tile.tcl: reassembled: setup %.1f ps, hold %.1f ps, %d slew, load or fanout misses" $setup $hold $limits]

# Repair only if something fails, and then with every frozen cell held as it
# is and where it is, so that repair can only add cells. The fillers make room
# for them and come back after routing.
set repaired [expr {$setup < $margin || $hold < $margin || $limits > 0}]
set added 0
set rerouted 0
set markers 0
set except {}
if {$repaired} {
  puts "tile.tcl: repairing to $margin ps with every frozen cell held"
  if {$::env(PNR_CROSSTALK_OFF) ne ""} {
    {*}$::env(PNR_CROSSTALK_OFF)
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  remove_fillers

  # Hold every frozen cell, and repair on the extracted parasitics
  set masters [dict create]
  set frozen_nets [dict create]
  foreach net [$block getNets] {
    dict set frozen_nets [$net getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $margin
  repair_timing -hold -hold_margin $margin {*}$::env(PNR_HOLD_MISSED_ONLY)

  # Legalize the new cells alone, then free the frozen ones again
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Refuse a frozen cell that repair resized or removed
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "tile.tcl: repair changed the frozen cell $name"
    }
  }

  # Name the new cells and nets as the ECO's own, and drop the wires of every
  # net that a new cell joins
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      continue
    }
    $inst rename "eco_[$inst getName]"
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rewired [dict create]
  dict for {name net} $changed {
    if {![dict exists $frozen_nets $name]} {
      $net rename "eco_$name"
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $masters $inst_name]} {
          dict set rewired $inst_name 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $changed]
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
      lappend except [$inst getName]
    }
  }
  lappend except {*}[lsort [dict keys $rewired]]
  puts "tile.tcl: repair added $added cells, wires of $rerouted nets dropped"

  # Route the changed nets, globally and in detail, and fill the rows again
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  file delete -force $out/drc.rpt
  set_thread_count $route_threads
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
  set_thread_count $::env(THREADS)
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  if {![file exists $out/drc.rpt]} {
    error "tile.tcl: the router wrote no violation report"
  }
  set report [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "tile.tcl: $markers router violations left"

  # Time the repaired tile on its extracted routes
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$top.spef
  read_spef $out/$top.spef
  report_clock_tree $out/tree.rpt
}

# Write the final figures
report_engine_ports final
set figures [open $out/final.figures a]
puts $figures "repaired $repaired"
puts $figures "cells_added $added"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_violations $markers"
close $figures
puts [format "tile.tcl: final: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the frozen comparison's exceptions: the cells that repair added and
# the frozen cells that it moved onto their new nets
set toml [open $out/frozen.toml w]
puts $toml "# Written by eco/tile.tcl: the cells that repair added and the frozen cells on their new nets"
puts $toml "\[frozen\]"
puts $toml "except = \[[join [lmap name $except {format {'%s'} [string map {\\ {}} $name]}] {, }]\]"
close $toml

# Write the database, the DEF, the netlist without taps and fillers, and the
# constraints as timed
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/$top.v
write_sdc $out/$top.sdc
