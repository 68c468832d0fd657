# Tile repair on the extracted routes

source [file dirname [info script]]/settings.tcl
if {!$post_route_repair} {
  puts "route_repair.tcl: no repair after routing"
  exit
}
set out $build_dir/5_route
set_thread_count $::env(THREADS)

# Read the routed design and the parasitics of its routes
read_libraries
read_db $out/$top.odb
set ::clock_tree_built 1
read_routed_timing $out/$top.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Leave out the repair's buffering against crosstalk where the router has it
if {$::env(PNR_CROSSTALK_OFF) ne ""} {
  {*}$::env(PNR_CROSSTALK_OFF)
}

# Hold the clock network as the tree stage left it
set clock_network {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_network [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_network [[$iterm getInst] getName]
      }
    }
  }
}
set_dont_touch $clock_network
file copy -force $out/route.figures $out/route_before_repair.figures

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

# Find the hold buffers in line on the key stream's inputs, from each port
# up to the first cell that is not one
proc hold_buffers_after {bterm} {
  set found {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match hold* [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
    lappend found [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  return $found
}

# Take the key inputs' hold buffers out, to be padded afresh on the extracted
# routes. Repair at global route pads these inputs by whole buffers of 14 ps
# at FF and 32 ps at SS, a buffer too many or too few once the detailed
# routes are extracted, and setup repair takes none back.
remove_fillers
global_route -start_incremental
set stripped {}
foreach bterm [$block getBTerms] {
  if {[string match key_data* [$bterm getName]] || [$bterm getName] eq "key_valid"} {
    lappend stripped {*}[hold_buffers_after $bterm]
  }
}
if {[llength $stripped]} {
  remove_buffers {*}$stripped
}

# Give the key inputs' buffers and registers the low threshold where a grade
# asks for it: its delay grows less from FF to SS, so each picosecond of hold
# costs less setup
set db [ord::get_db]
set swapped 0
if {$key_input_low_vt} {
  foreach bterm [$block getBTerms] {
    if {![string match key_data* [$bterm getName]] && [$bterm getName] ne "key_valid"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [lindex $loads 0]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} low] && [$db findMaster $low] ne "NULL"} {
        $inst swapMaster [$db findMaster $low]
        incr swapped
      }
      if {[[$inst getMaster] isSequential] || [$inst findITerm Y] eq "NULL"} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  set_dont_use {BUF*_ASAP7_75t_R}
}
# Repair hold, which may take setup slack here. With both corners loaded the
# key inputs' budgets count from one register for both corners, where
# sign-off takes the register nearest each corner's own mean, so this
# session reads those paths' setup some 15 ps worse than sign-off does.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $post_route_hold_margin -allow_setup_violations
if {$key_input_low_vt} {
  unset_dont_use {BUF*_ASAP7_75t_R}
}
puts "route_repair.tcl: $swapped cells on the key inputs given the low threshold"
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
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
global_route -end_incremental -congestion_report_file $out/congestion_route_repair.rpt
puts "route_repair.tcl: [llength $stripped] hold buffers taken off the key inputs, $hold_cells cells added\
  by repair, $rerouted nets routed again"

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
puts "route_repair.tcl: $markers router violations left"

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
puts $figures "route_repair_hold_cells $hold_cells"
puts $figures "route_repair_nets $rerouted"
close $figures
