# Engine floorplan

source [file dirname [info script]]/settings.tcl
set out $build_dir/2_floorplan
file mkdir $out
set_thread_count $::env(THREADS)

# Read the synthesized netlist
read_lefs
read_libraries
read_verilog $build_dir/1_synth/$top.v
link_design $top
read_constraints

# Measure the synthesized cells and the RAMs
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core: the fixed height in whole row pairs, the frozen width in sites
set rows [expr {2 * int(($die_height_max - 2 * $core_margin) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites $core_sites
set core_width [expr {$sites * $site_width}]
puts [format "floorplan.tcl: cells %.1f um2, RAMs %.1f um2, core %.2f x %.2f um (%d rows, %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the RAMs, then cut the rows around them and add taps
source [file dirname [info script]]/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the ports
source [file dirname [info script]]/pins.tcl

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Record the starting figures before scan adds area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set figures [open $out/floorplan.figures w]
puts $figures "cell_area_um2 $cell_area"
puts $figures "macro_area_um2 $macro_area"
puts $figures "core_area_um2 $core_area"
puts $figures "utilization [expr {($cell_area + $macro_area) / $core_area}]"
puts $figures "core_width_um $core_width"
puts $figures "core_height_um $core_height"
close $figures
puts [format "floorplan.tcl: starting utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Swap in the scan flops and join their supplies
source [file dirname [info script]]/scan_swap.tcl
global_connect
check_supplies

report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
