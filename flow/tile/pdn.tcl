# Tile power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh of the tile: rails, M5 and M6 over the spine, M7 to M9 over everything
proc mesh_stripe {grid layer strap} {
  lassign $strap width pitch
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
}
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
mesh_stripe tile M5 $strap_m5
mesh_stripe tile M6 $strap_m6
mesh_stripe tile M7 $strap_m7
mesh_stripe tile M8 $strap_m8

# M9 straps under the bump pads: VDD bumps at a quarter pitch, VSS bumps half a
# pitch further on in both directions
set pad_step [expr {($pad_size - 2 * $strap_m9) / ($straps_per_pad - 1)}]
set bump_offset(VDD) [expr {$bump_pitch / 4}]
set bump_offset(VSS) [expr {3 * $bump_pitch / 4}]
foreach net {VDD VSS} {
  for {set strap 0} {$strap < $straps_per_pad} {incr strap} {
    set strap_offset($net,$strap) [expr {$bump_offset($net) + ($strap - ($straps_per_pad - 1) / 2.0) * $pad_step}]
    add_pdn_stripe -grid tile -layer M9 -width $strap_m9 -pitch $bump_pitch \
      -offset $strap_offset($net,$strap) -nets $net
  }
}

# Vias; the cut pitches above M6 keep the arrays within the kit's via spacing
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Engines: the tile's M7 straps land on their M6 supply pins
define_pdn_grid -macro -cells $engine -name engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# RAMs: M5 straps cross their M4 supply pins and meet the spine's M6 straps
# The grid's halo is half the rows' halo, so that the spine's M5 straps still
# reach the first rail beside each RAM
define_pdn_grid -macro -cells $ram_masters -name rams -voltage_domains CORE -halo [expr {$macro_halo / 2}]
mesh_stripe rams M5 $strap_ram
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# Check that both nets are in one piece from the bumps
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Write the feed points, one on each strap under each bump, for sign-off's
# power sources and for the drop analysis
set die_box [[ord::get_db_block] getDieArea]
set columns [expr {round([microns [$die_box dx]] / $bump_pitch)}]
set rows [expr {round([microns [$die_box dy]] / $bump_pitch)}]
set sources [open $out/power_sources.toml w]
puts $sources "# Feed points under the bumps, written by flow/tile/pdn.tcl"
foreach net {VDD VSS} {
  set points {}
  set vsrc [open $out/$net.vsrc w]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$row * $bump_pitch + $bump_offset($net)}]
      for {set strap 0} {$strap < $straps_per_pad} {incr strap} {
        set x [expr {$column * $bump_pitch + $strap_offset($net,$strap)}]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $strap_m9 [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "pdn.tcl: [expr {$columns * $rows}] bumps of each net, feed points in $out/power_sources.toml"
