# Engine RAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Snap a RAM's lower edge down to 2.16 um, where the rows (0.27 um) and the M4
# tracks (0.048 um) meet, so that its M4 pins lie on tracks
proc ram_bottom {top height} {
  expr {floor(($top - $height) / 2.16 + 1e-9) * 2.16}
}

# Snap an x position up to the site grid
proc on_sites {x} {
  global core_left site_width
  expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-9) * $site_width}
}

# Find the RAMs by master; the names sort in table and bank order
proc rams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set twiddles [rams_of fakeram_256x128]
set banks [rams_of fakeregfile_128x64]
if {[llength $twiddles] != 2 || [llength $banks] != 4} {
  error "macros.tcl: expected 2 twiddle RAMs and 4 banks, found [llength $twiddles] and [llength $banks]"
}

proc ram_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [ram_size [lindex $twiddles 0]] twiddle_width twiddle_height
lassign [ram_size [lindex $banks 0]] bank_width bank_height

# Place a RAM and fix it
proc place_ram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "macros.tcl: $name at ($x, $y) $orientation"
}

# Place the forward table at the west edge, pins east. The RAMs then follow
# eastward: the inverse table faces it across one channel, so that the read
# registers and the table select sit between them; the inverse table's back
# meets the back of the first bank column; the banks' read registers sit in
# the channel between the two bank columns; the second column faces the
# butterflies. Every RAM stands flush with the north edge, which leaves the
# rows south of it to the logic near the ports.
set x $core_left
place_ram [lindex $twiddles 0] $x [ram_bottom $core_top $twiddle_height] MY

# Place the inverse table across the twiddle channel, pins west
set x [on_sites [expr {$x + $twiddle_width + 2 * $macro_halo + $channel_rows}]]
place_ram [lindex $twiddles 1] $x [ram_bottom $core_top $twiddle_height] R0

# Place banks 0 and 1 back to back with the inverse table, pins east
set x [on_sites [expr {$x + $twiddle_width + $back_gap}]]
set y [ram_bottom $core_top $bank_height]
place_ram [lindex $banks 0] $x $y MY
place_ram [lindex $banks 1] $x [ram_bottom $y $bank_height] MY

# Place banks 2 and 3 across the bank channel, pins east toward the butterflies
set x [on_sites [expr {$x + $bank_width + 2 * $macro_halo + $channel_rows}]]
place_ram [lindex $banks 2] $x $y MY
place_ram [lindex $banks 3] $x [ram_bottom $y $bank_height] MY

# Refuse a core too narrow for rows between the last bank column and the ports
set east_room [expr {$core_right - $x - $bank_width}]
if {$east_room < 2 * $macro_halo + $channel_rows} {
  error [format "macros.tcl: %.2f um east of the banks, %.2f um needed" $east_room [expr {2 * $macro_halo + $channel_rows}]]
}
