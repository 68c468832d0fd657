# Tile input port buffers on the routed database
source [file dirname [info script]]/settings.tcl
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

# Find the input ports that reach a cell other than a buffer. The repairs
# after placement may take a port's buffer out and join the port to logic,
# which leaves the partner's wire on a gate input inside the tile.
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $net
      break
    }
  }
}
if {![llength $bare]} {
  puts "port_buffers.tcl: every input port drives buffers alone"
  exit
}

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

# Put a buffer after each bare port. No repair follows, because one on the
# whole routed design resizes thousands of cells; sign-off judges the cost.
remove_fillers
global_route -start_incremental
set added {}
foreach net $bare {
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer]
  lappend added [$buffer getName]
  puts "port_buffers.tcl: [$buffer getName] put after port [$net getName]"
}
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them again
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
global_route -end_incremental -congestion_report_file $out/congestion_port_buffers.rpt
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
puts "port_buffers.tcl: [llength $added] port buffers, $rerouted nets routed again, $markers router violations left"

# Save the routes before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
report_clock_tree $out/tree_route.rpt
file copy -force $out/route.figures $out/route_before_port_buffers.figures
report_stage_figures $out route
set earlier [open $out/route_before_port_buffers.figures]
set kept_lines [lsearch -all -inline -regexp [split [read $earlier] "\n"] {^(route_repair_|key_trim_)}]
close $earlier
set figures [open $out/route.figures a]
puts $figures "router_violations $markers"
foreach line $kept_lines {
  puts $figures $line
}
puts $figures "port_buffers [llength $added]"
close $figures
