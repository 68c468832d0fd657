# Tile placement

source [file dirname [info script]]/settings.tcl
set out $build_dir/3_place
file mkdir $out
set_thread_count $::env(THREADS)

# Read the floorplan with its scan flops
read_libraries
read_db $build_dir/2_floorplan/$top.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for locations, then stitch the top's chains by them
global_placement -density $placement_density -random_seed $placement_seed

# Add the spare groups where the cells now stand; the scan flops are already
# swapped, and the stitch leaves the spares out
source [file dirname [info script]]/../spare_cells.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports, so that every switching port has its own cell
buffer_ports

# Place again, driven by timing, from where the cells stand
global_placement -timing_driven -skip_initial_place -density $placement_density \
  -random_seed $placement_seed

# Move the register of each output port that the build names beside its pin:
# the register found back from the port through its buffers and inverters, set
# at the core's nearest point to the pin, where legalization finds it a site
if {[llength $registers_beside_pins]} {
  source [file dirname [info script]]/registers_beside_pins.tcl
}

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
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  error "place.tcl: unconstrained endpoints, see $out/unconstrained.rpt"
}

# Report the placed timing
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $out/hold_ff.rpt

# List the worst ends at the slow corner with their start points
set worst [open $out/worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -scenes ss] {
  puts $worst [format "%8.1f  %s -> %s  (%s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]]]
}
close $worst
set figures [open $out/place.figures w]
foreach corner $corners {
  puts $figures "setup_wns_${corner}_ps [worst_slack -max -scene $corner]"
  puts $figures "setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]"
  puts $figures "hold_wns_${corner}_ps [worst_slack -min -scene $corner]"
  puts $figures "hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]"
}

# Count the placed cells, taps aside, and the scan enable's tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spare_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set tree_buffers 0
set tree_fanout 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}
puts $figures "cells $cells"
puts $figures "spare_cells $spare_cells"
puts $figures "cell_area_um2 $cell_area"
puts $figures "scan_en_tree_buffers $tree_buffers"
puts $figures "scan_en_tree_max_fanout $tree_fanout"
close $figures
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell] $out/$top.v
