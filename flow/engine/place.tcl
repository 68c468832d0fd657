# Engine placement

source [file dirname [info script]]/settings.tcl
set out $build_dir/3_place
file mkdir $out
set_thread_count $::env(THREADS)

# Read the floorplan with its scan flops
read_libraries
read_db $build_dir/2_floorplan/$top.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for locations, then stitch the chains by them
global_placement -density $placement_density

# Add the spare groups where the cells now stand; the scan flops are already
# swapped, and the stitch leaves the spares out
source [file dirname [info script]]/../spare_cells.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports, so that every switching port has its own cell
buffer_ports

# Place again, driven by timing, from where the cells stand
global_placement -timing_driven -skip_initial_place -density $placement_density

# Repair slew, load and fanout, which also builds the scan enable tree
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
repair_setup

# Legalize
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Hold the supplies and the constraints to account
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set gaps [regexp -all -line {^Warning: There (are|is) \d+ .*(unconstrained|missing)} [read $report]]
close $report
if {$gaps} {
  error "place.tcl: unconstrained endpoints or ports, see $out/unconstrained.rpt"
}

# Report the placed timing
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} \
  -digits 1 > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $out/hold_ff.rpt
set figures [open $out/place.figures w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spare_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_cells
  } elseif {[$master getName] ne $tap_cell} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $figures "cells $cells"
puts $figures "spare_cells $spare_cells"
puts $figures "cell_area_um2 $cell_area"
puts $figures "utilization [expr {($cell_area + $macro_area) / $core_area}]"
foreach corner $corners {
  puts $figures "setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]"
  puts $figures "setup_tns_${corner}_ps [sta::total_negative_slack -max -scene $corner]"
  puts $figures "hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]"
  puts $figures "hold_tns_${corner}_ps [sta::total_negative_slack -min -scene $corner]"
}
close $figures
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell] $out/$top.v
