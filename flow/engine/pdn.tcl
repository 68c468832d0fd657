# Engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6

# Add an M5 strap pair beside each RAM edge that rows end at, clear of the
# halo, where a grade asks for it. Those rows draw current from one side
# alone, so the drop peaks at their ends. An edge that faces another RAM, or
# has a strap of the grid within reach, gets none.
if {$ram_edge_straps} {
  set m5 [dict create {*}$strap_m5]
  set width [dict get $m5 -width]
  set spacing [dict get $m5 -spacing]
  set pitch [dict get $m5 -pitch]
  set offset [dict get $m5 -offset]
  set pair [expr {2 * $width + $spacing}]
  set core_width [expr {$core_right - $core_left}]
  set ram_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ram_boxes [list [expr {[$box xMin] / double($dbu) - $core_left}] [expr {[$box xMax] / double($dbu) - $core_left}]]
    }
  }
  set added {}
  foreach box $ram_boxes {
    lassign $box west east
    foreach x [list [expr {$west - $macro_halo - $pair}] [expr {$east + $macro_halo}]] {
      if {$x < 0 || $x + $pair > $core_width} {
        continue
      }
      set faces_ram 0
      foreach other $ram_boxes {
        lassign $other other_west other_east
        if {$x + $pair > $other_west - $macro_halo && $x < $other_east + $macro_halo} {
          set faces_ram 1
        }
      }
      set phase [expr {fmod($x - $offset + 100 * $pitch, $pitch)}]
      if {$faces_ram || min($phase, $pitch - $phase) < $pair + $spacing || [lsearch -real $added $x] >= 0} {
        continue
      }
      add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $x -number_of_straps 1
      lappend added $x
    }
  }
  puts "pdn.tcl: [llength $added] M5 strap pairs added beside RAM edges, at [lmap x $added {format %.3f [expr {$core_left + $x}]}] um"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps run on over the RAMs, which block M1 to M4 only, and land on
# their M4 supply pins
define_pdn_grid -name rams -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
