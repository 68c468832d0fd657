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

# Place the forward table at the west edge, pins east, and the inverse table
# across one channel, pins west, so that the read registers and the table
# select sit between them
set x $core_left
place_ram [lindex $twiddles 0] $x [ram_bottom $core_top $twiddle_height] MY
set x [on_sites [expr {$x + $twiddle_width + 2 * $macro_halo + $twiddle_channel_rows}]]
place_ram [lindex $twiddles 1] $x [ram_bottom $core_top $twiddle_height] R0

# Place banks 0 and 1 back to back with the inverse table, pins east
set x [on_sites [expr {$x + $twiddle_width + $back_gap}]]
set y [ram_bottom $core_top $bank_height]
place_ram [lindex $banks 0] $x $y MY
place_ram [lindex $banks 1] $x [ram_bottom $y $bank_height] MY
set first_column_right [expr {$x + $bank_width}]

if {$ram_arrangement eq "released"} {
  # Place banks 2 and 3 across the bank channel, pins east toward the
  # butterflies, with rows for their read registers east of them. Every RAM
  # stands flush with the north edge, which leaves the rows south of it to the
  # logic near the ports.
  set x [on_sites [expr {$first_column_right + 2 * $macro_halo + $channel_rows}]]
  place_ram [lindex $banks 2] $x $y MY
  place_ram [lindex $banks 3] $x [ram_bottom $y $bank_height] MY
  set east_room [expr {$core_right - $x - $bank_width}]
  if {$east_room < 2 * $macro_halo + $channel_rows} {
    error [format "macros.tcl: %.2f um east of the banks, %.2f um needed" $east_room [expr {2 * $macro_halo + $channel_rows}]]
  }
} elseif {$ram_arrangement eq "shared_bank_channel"} {
  # Place banks 2 and 3 facing banks 0 and 1 across one read channel, pins
  # west, their backs a gap without rows from the east edge. The ports below
  # the banks reach the tile through that gap and the rows under the banks.
  set x [expr {$core_right - $bank_east_gap - $bank_width}]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-9) * $site_width}]
  place_ram [lindex $banks 2] $x $y R0
  place_ram [lindex $banks 3] $x [ram_bottom $y $bank_height] R0
  set channel [expr {$x - $first_column_right - 2 * $macro_halo}]
  if {$channel < $channel_rows} {
    error [format "macros.tcl: bank read channel of %.2f um of rows, %.2f um needed" $channel $channel_rows]
  }
  puts [format "macros.tcl: twiddle channel %.2f um of rows, bank read channel %.2f um of rows" \
    $twiddle_channel_rows $channel]
} else {
  error "macros.tcl: unknown RAM arrangement $ram_arrangement"
}
