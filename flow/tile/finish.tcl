# Tile final database and hand-off files

source [file dirname [info script]]/settings.tcl
set out $build_dir/6_final
file mkdir $out
set_thread_count $::env(THREADS)

# Read the routed design
read_libraries
read_db $build_dir/5_route/$top.odb
set ::clock_tree_built 1
if {!$parasitics_before_constraints} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Write the database, the DEF and the netlist without taps and fillers
write_db $out/$top.odb
write_def $out/$top.def
set physical_only [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_only $out/$top.v

# Extract the routes and write their parasitics and the constraints as timed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
if {$parasitics_before_constraints} {
  read_constraints
  set_propagated_clock [all_clocks]
}
write_sdc $out/$top.sdc

# Report the final timing and clock trees
report_clock_tree $out/tree.rpt
report_stage_figures $out final
