# Power recovery on the routed database

# Sourced by each level's recover.tcl after its settings
if {!$power_recovery} {
  puts "recover.tcl: no power recovery"
  exit
}
set out $build_dir/5_route
set_thread_count $::env(THREADS)

# Read the routed design and the parasitics of its routes
read_libraries
read_db $out/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/$top.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Leave out the repair's buffering against crosstalk where the router has it
if {$::env(PNR_CROSSTALK_OFF) ne ""} {
  {*}$::env(PNR_CROSSTALK_OFF)
}

# Hold the clock network and the spare cells as they stand
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend held [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held [[$iterm getInst] getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch $held
file copy -force $out/route.figures $out/route_before_recovery.figures

# Record each signal net's pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Give the setup slack above the margin to smaller cells, each keeping its
# threshold voltage, and pad hold again only where a smaller cell broke it
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set cells_before [llength [$block getInsts]]
if {[llength $power_recovery_cells]} {
  unset_dont_use $power_recovery_cells
}
repair_timing -recover_power $power_recovery_percent -skip_vt_swap -setup_margin $power_recovery_setup_margin
if {[llength $power_recovery_cells]} {
  set_dont_use $power_recovery_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_MISSED_ONLY)
set resized 0
set removed 0
foreach name [dict keys $masters_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $cells_before + $removed}]
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/congestion_recovery.rpt
puts "recover.tcl: $resized cells resized, $removed removed, $added added, $rerouted nets routed again"

# Route the changed nets in detail and fill the rows again
file delete -force $out/drc.rpt
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "recover.tcl: $markers router violations left"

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
puts $figures "recovery_resized $resized"
puts $figures "recovery_removed $removed"
puts $figures "recovery_added $added"
puts $figures "recovery_nets $rerouted"
close $figures
