# Engine ECO repair and routing

source [file dirname [info script]]/settings.tcl
set out $eco_build/5_route
file mkdir $out
set_thread_count $::env(THREADS)

# Read the edited design
read_libraries
read_db $eco_build/3_edit/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Route globally. The router takes only the nets without wires, which are
# those of the edit.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Time the edit on the global routes
estimate_parasitics -global_routing
report_stage_figures $out global_before_repair
set products [get_pins {u_*.u_mul.product*/D}]
report_checks -path_delay max -scenes ss -to $products -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $out/products_setup_before_repair.rpt
report_checks -path_delay min -scenes ff -to $products -group_path_count 5 -digits 1 > $out/products_hold_before_repair.rpt

# Repair on the global routes, with the frozen cells kept as they are and
# where they are. Setup repair otherwise sizes, moves and rebuilds logic all
# over the block, where only the new cone may change. Hold repair pads no end
# that already meets the margin.
set masters [dict create]
set frozen_cells {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[string match eco_* [$inst getName]]} {
    continue
  }
  lappend frozen_cells $inst
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [net_signatures $block]
global_route -start_incremental
repair_design
repair_timing -setup
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(PNR_HOLD_MISSED_ONLY)
set hold_cells [expr {[llength [$block getInsts]] - $cells_after_setup}]

# Legalize the new and resized cells alone
detailed_placement
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Name the repair's cells and nets as the ECO's own
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    $inst rename "eco_[$inst getName]"
    incr added
  }
}
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]] && ![string match eco_* [$net getName]] && ![$net isSpecial]} {
    $net rename "eco_[$net getName]"
  }
}
set resized 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}

# Drop the wires of the nets that repair changed, and route them globally
set rerouted [destroy_changed_wires $block $before]
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
puts "route.tcl: repair added $added cells ($hold_cells for hold) and resized $resized, wires of $rerouted more nets dropped"

# Time the repaired edit on the global routes
estimate_parasitics -global_routing
report_stage_figures $out global
report_checks -path_delay max -scenes ss -to $products -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $out/products_setup.rpt
report_checks -path_delay min -scenes ff -to $products -group_path_count 5 -digits 1 > $out/products_hold.rpt
set figures [open $out/global.figures a]
puts $figures "cells_added_by_repair $added"
puts $figures "hold_cells $hold_cells"
puts $figures "cells_resized $resized"
close $figures
write_db $out/${top}_global.odb

# Route in detail on M2 to M6. The router keeps the wires that are left and
# routes the nets whose wires were dropped.
file delete -force $out/drc.rpt
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)

# Fill the rows again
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
report_stage_figures $out route
report_checks -path_delay max -scenes ss -to $products -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $out/products_setup_routed.rpt
report_checks -path_delay min -scenes ff -to $products -group_path_count 5 -digits 1 > $out/products_hold_routed.rpt
set figures [open $out/route.figures a]
puts $figures "router_violations $markers"
close $figures
