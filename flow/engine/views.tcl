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
read_db $build_dir/6_final/$top.odb

# Time the routed design with its extracted parasitics against the flow's
# constraints without their drivers, which the model would otherwise count
# into every arc
set ::clock_tree_built 1
read_sdc $out/${top}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final/$top.spef

# Record the slowest clock edge at a register or RAM clock pin
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set figures [open $out/${top}_$corner.figures w]
puts $figures "clock_pin_slew_ps $slowest"
puts $figures "clock_mean_arrival_ps [mean_clock_arrival $clock_port]"
close $figures
puts [format "views.tcl: %s: slowest clock pin edge %.1f ps at %s" $corner $slowest $slowest_pin]

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
