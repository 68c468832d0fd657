# Tile abstract and timing view of one corner, for the accelerator around it

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set out $build_dir/views
set_thread_count $::env(THREADS)

# Load one corner alone, the engine's view of that corner among them, because
# with several loaded every view would take the slow clock-to-output and hide
# hold misses in the accelerator
foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}
foreach ram $ram_masters {
  read_liberty $ram_lib_dir/$ram.lib
}
read_liberty $engine_views/${engine}_$corner.lib
read_db $build_dir/6_final/$top.odb

# Time the routed tile with its extracted parasitics against the flow's
# constraints without their drivers, which the model would otherwise count
# into every arc
set ::clock_tree_built 1
read_sdc $out/${top}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final/$top.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
puts "views.tcl: $corner: wrote $out/${top}_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  puts "views.tcl: wrote $out/$top.lef"
}
