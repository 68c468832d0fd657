# Tile key input hold trim on the extracted routes
source [file dirname [info script]]/settings.tcl
if {$key_input_hold_trim eq ""} {
  puts "key_trim.tcl: no trim"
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

# Find the hold buffers that each key input can spare. The repairs before
# this stage pad these inputs on estimated wires, and the extracted routes
# leave them some 20 ps of hold at FF above their margin, which costs some
# 45 ps of setup at SS on inputs that have the least. A buffer is taken back
# from the register's end while the slack left stays above the trim margin.
set trimmed {}
set spared 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match key_data* $name] && $name ne "key_valid"} {
    continue
  }
  set path [lindex [find_timing_paths -from [get_ports $name] -path_delay min -scenes ff] 0]
  set spare [expr {[get_property $path slack] - $key_input_hold_trim}]
  set arrival {}
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    dict set arrival $pin [get_property $point arrival]
    if {[string match hold*/Y $pin]} {
      set inst [file dirname $pin]
      lappend buffers [list $inst [expr {[dict get $arrival $pin] - [dict get $arrival $inst/A]}]]
    }
  }
  foreach entry [lreverse $buffers] {
    lassign $entry inst delay
    if {$delay > $spare} {
      break
    }
    lappend trimmed $inst
    set spare [expr {$spare - $delay}]
    set spared [expr {$spared + $delay}]
  }
}
puts [format "key_trim.tcl: %d hold buffers taken off the key inputs, %.1f ps at FF" [llength $trimmed] $spared]
if {![llength $trimmed]} {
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

# Take the buffers out and route the joined nets again
remove_fillers
global_route -start_incremental
remove_buffers {*}$trimmed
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
global_route -end_incremental -congestion_report_file $out/congestion_key_trim.rpt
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
puts "key_trim.tcl: $rerouted nets routed again, $markers router violations left"

# Save the routes before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
report_clock_tree $out/tree_route.rpt
file copy -force $out/route.figures $out/route_before_trim.figures
report_stage_figures $out route
set earlier [open $out/route_before_trim.figures]
set repair_lines [lsearch -all -inline -glob [split [read $earlier] "\n"] route_repair_*]
close $earlier
set figures [open $out/route.figures a]
puts $figures "router_violations $markers"
foreach line $repair_lines {
  puts $figures $line
}
puts $figures "key_trim_buffers [llength $trimmed]"
close $figures
