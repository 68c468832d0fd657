# Tile routing

source [file dirname [info script]]/settings.tcl
set out $build_dir/5_route
file mkdir $out
set_thread_count $::env(THREADS)

# Read the design with its clock trees
read_libraries
read_db $build_dir/4_cts/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Leave out the repair's buffering against crosstalk where the router has it
if {$::env(PNR_CROSSTALK_OFF) ne ""} {
  {*}$::env(PNR_CROSSTALK_OFF)
}

# Route globally. Overflow stops the stage here, with the congestion report
# left for the map.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair setup and hold on the global routes, with the clock network held as
# the tree stage left it. Repair otherwise moves clock buffers, and the new
# routes of their inputs put up to 55 ps of skew into the scan links of the
# key port.
estimate_parasitics -global_routing
report_clock_tree $out/tree_global.rpt
report_stage_figures $out global_before_repair
set clock_network {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_network [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_network [[$iterm getInst] getName]
    }
  }
}
set_dont_touch $clock_network
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_setup
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}[expr {$route_hold_missed_only ? $::env(PNR_HOLD_MISSED_ONLY) : ""}]
set hold_cells [expr {[llength [$block getInsts]] - $cells_after_setup}]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
puts "route.tcl: [expr {$cells_after_setup - $cells_before}] cells added by setup repair, $hold_cells by hold repair"

# Save the global routes
estimate_parasitics -global_routing
report_stage_figures $out global
set figures [open $out/global.figures a]
puts $figures "hold_cells $hold_cells"
close $figures
write_db $out/${top}_global.odb

# Keep V4 off the RAMs' pin columns. The RAMs' M4 pins stand 24 nm from their
# own M4 supply stripes, as in the engine's banks, so a via dropped into a pin
# breaks spacing to them, where a wire that comes in on M4 and ends inside the
# pin does not.
set tech [[ord::get_db] getTech]
set cut [$tech findLayer $ram_pin_cut_layer]
set dbu [$block getDbUnitsPerMicron]
set inside [expr {round($ram_pin_keepout_inside * $dbu)}]
set outside [expr {round($ram_pin_keepout_outside * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_masters} {
    continue
  }
  set box [$inst getBBox]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        incr pins_west
      } else {
        incr pins_east
      }
    }
  }
  if {$pins_west >= $pins_east} {
    set edge [$box xMin]
    odb::dbObstruction_create $block $cut [expr {$edge - $outside}] [$box yMin] [expr {$edge + $inside}] [$box yMax]
  } else {
    set edge [$box xMax]
    odb::dbObstruction_create $block $cut [expr {$edge - $inside}] [$box yMin] [expr {$edge + $outside}] [$box yMax]
  }
}

# Route in detail on M2 to M7
file delete -force $out/drc.rpt
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)

# Fill the rows, so that every n-well reaches a tap
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Count what the router left
if {![file exists $out/drc.rpt]} {
  error "route.tcl: the router wrote no violation report"
}
set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route.tcl: $markers router violations left"

# Save the routes before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
report_clock_tree $out/tree_route.rpt
report_stage_figures $out route
set figures [open $out/route.figures a]
puts $figures "router_violations $markers"
close $figures
