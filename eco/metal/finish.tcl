# Metal-only change: final database and hand-off files

source [file dirname [info script]]/../../flow/tile/settings.tcl
set out $::env(METAL_TILE_BUILD)/6_final
file mkdir $out
set_thread_count $::env(THREADS)

# Read the spliced layout with the ECO'd engine's views
read_libraries
read_lefs
read_def $::env(METAL_TILE_BUILD)/4_splice/$top.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database, the DEF and the netlist without taps and fillers
write_db $out/$top.odb
write_def $out/$top.def
set physical_only [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_only $out/$top.v

# Extract the routes and write their parasitics and the constraints as timed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
write_sdc $out/$top.sdc

# Report the final timing, the clock trees and the changed register's paths
report_clock_tree $out/tree.rpt
report_stage_figures $out final
report_checks -path_delay max -scenes ss -to [get_pins {u_reg_bridge.core_rdata\[3\]*/D}] \
  -fields {fanout cap slew} -digits 1 > $out/fix_setup_ss.rpt
report_checks -path_delay min -scenes ff -to [get_pins {u_reg_bridge.core_rdata\[3\]*/D}] \
  -digits 1 > $out/fix_hold_ff.rpt
