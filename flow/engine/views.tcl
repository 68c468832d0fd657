# Engine abstract and timing view of one corner

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set out $build_dir/views
set_thread_count $::env(THREADS)

# Load one corner alone, because with several loaded every view would take the
# slow clock-to-output and hide hold misses at the tile
foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}
foreach ram $rams {
  read_liberty $ram_lib_dir/$ram.lib
}
read_db $build_dir/3_place/$top.odb

# Time against the flow's constraints without their drivers, which the model
# would otherwise count into every arc
read_sdc $out/${top}_views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
