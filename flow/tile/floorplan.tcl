# Tile floorplan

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Snap a length in microns down or up to a grid
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {ceil($steps - 1e-6)}]
  }
  expr {$steps * $grid}
}

# Instances of one master, in the order of their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Find the blocks
set engines [instances_of $engine]
set key_rams [instances_of fakeram7_256x256]
set acc_rams [instances_of fakeram7_256x32]
if {[llength $engines] != 4 || [llength $key_rams] != 4 || [llength $acc_rams] != 8} {
  error "floorplan.tcl: expected 4 engines, 4 key RAMs and 8 accumulator RAMs, found\
    [llength $engines], [llength $key_rams] and [llength $acc_rams]"
}
lassign [master_size $engine] engine_width engine_height
lassign [master_size fakeram7_256x256] key_width key_height
lassign [master_size fakeram7_256x32] acc_width acc_height
puts "floorplan.tcl: engine $engine_width x $engine_height um,\
  key RAM $key_width x $key_height um, accumulator RAM $acc_width x $acc_height um"

# Grids: sites in x, rows in y; a RAM's lower edge also keeps its M4 pins on
# the M4 tracks, which meet the rows every 2.16 um
set site_master {}
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set rows_dbu [expr {round($row_height * $dbu)}]
set tracks_dbu [[[$db getTech] findLayer M4] getPitch]
set a $rows_dbu
set b $tracks_dbu
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set ram_grid [microns [expr {$rows_dbu * $tracks_dbu / $a}]]

# Size the die
set spine_min [expr {[llength $key_rams] * $key_width + 2 * $key_channel_min}]
set die_width [snap [expr {2 * $engine_width + $spine_min}] $bump_pitch up]
set die_height [snap [expr {2 * $engine_height + $engine_channel}] $bump_pitch up]
if {$die_width < 2 * $die_height - $aspect_floor_pitches * $bump_pitch} {
  set die_width [expr {2 * $die_height - $aspect_floor_pitches * $bump_pitch}]
}
puts [format "floorplan.tcl: die %.1f x %.1f um, %d x %d bump pitches" $die_width $die_height \
  [expr {round($die_width / $bump_pitch)}] [expr {round($die_height / $bump_pitch)}]]

# The rows start one row up, so that the rail along the lowest row edge stays
# inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the engines: the two rows meet at the channel across the middle, so that
# the four port groups face each other at the centre of the spine
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set south_row [snap [expr {$core_bottom + max(0, ($core_top - $core_bottom - $engine_channel) / 2 - $engine_height)}] $row_height up]
set north_row [snap [expr {min($south_row + $engine_height + $engine_channel, $core_top - $engine_height)}] $row_height down]
# Put both engine rows on the M4 track grid as well, because the engines'
# M4 pins are on track only where an engine's lower edge is a whole number
# of M4 pitches up, in every orientation
set track_pitch [microns $tracks_dbu]
set south_row [snap $south_row $track_pitch up]
set north_row [snap $north_row $track_pitch down]
set east_column [snap [expr {[microns [$core xMax]] - $engine_width}] $site_width down]
foreach inst $engines place [list \
    [list 0 $north_row R0] \
    [list 0 $south_row MX] \
    [list $east_column $north_row MY] \
    [list $east_column $south_row R180]] {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set channel_west [microns [expr {[[[lindex $engines 0] getBBox] yMin] - [[[lindex $engines 1] getBBox] yMax]}]]
set channel_east [microns [expr {[[[lindex $engines 2] getBBox] yMin] - [[[lindex $engines 3] getBBox] yMax]}]]
if {max($channel_west, $channel_east) > $engine_channel_max} {
  error "floorplan.tcl: engine channels of $channel_west and $channel_east um, over $engine_channel_max um"
}
puts [format "floorplan.tcl: engine channels %.3f um west, %.3f um east" $channel_west $channel_east]

# Spine between the engine columns
set spine_left [snap $engine_width $site_width up]
set spine_right $east_column
set spine_width [expr {$spine_right - $spine_left}]

# Span of each column's engine pins, in microns of the tile
foreach side {west east} pair {{0 1} {2 3}} {
  set pins_low($side) $die_height
  set pins_high($side) 0
  foreach index $pair {
    foreach iterm [[lindex $engines $index] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pins_low($side) [expr {min($pins_low($side), [microns [$box yMin]])}]
      set pins_high($side) [expr {max($pins_high($side), [microns [$box yMax]])}]
    }
  }
}

# Gap beside each engine column for a RAM row between two heights: none, unless
# the engines' pins reach the row and its halo
proc engine_gaps {low high} {
  global pins_low pins_high macro_halo engine_escape
  set gaps {}
  foreach side {west east} {
    if {$pins_high($side) > $low - $macro_halo && $pins_low($side) < $high + $macro_halo} {
      lappend gaps $engine_escape
    } else {
      lappend gaps 0.0
    }
  }
  return $gaps
}

# Place a row of RAMs between two x positions, in pairs whose pin edges face a
# shared channel, the first of each pair turned to face east; returns the channel
proc place_ram_row {insts width y left right} {
  global site_width
  set pairs [expr {[llength $insts] / 2}]
  # Keep four sites between RAMs that stand back to back; the site snap left
  # them 10 nm apart, which breaks metal spacing between their outlines
  set back_gap [expr {4 * $site_width}]
  set channel [snap [expr {($right - $left) / $pairs - 2 * ($width + $site_width) - $back_gap}] $site_width down]
  set x $left
  foreach inst $insts orientation [lrepeat $pairs MY R0] {
    set x [snap $x $site_width up]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + $width + ($orientation eq "MY" ? $channel : $back_gap)}]
  }
  return $channel
}

# Place the key RAMs across the north end: engine e reads RAM e, so the west
# pair serves engines 0 and 1 and the east pair engines 2 and 3. The pin
# channels keep their planned width where the spine has room for rows with
# taps beside the engines too; else they take the whole spine, less a routing
# gap where the engines' pins reach the row.
set key_row [snap [expr {$core_top - $key_height}] $ram_grid down]
set free [expr {$spine_width - [llength $key_rams] * ($key_width + $site_width) - 2 * $key_channel_min}]
if {$free / 2 >= $narrow_channel} {
  set gap_west [snap [expr {$free / 2}] $site_width down]
  set gap_east $gap_west
} else {
  lassign [engine_gaps $key_row [expr {$key_row + $key_height}]] gap_west gap_east
}
set key_channel [place_ram_row $key_rams $key_width $key_row \
  [expr {$spine_left + $gap_west}] [expr {$spine_right - $gap_east}]]
puts [format "floorplan.tcl: key RAM row at %.2f um, pin channels %.3f um, engine gaps %.2f and %.2f um" \
  $key_row $key_channel $gap_west $gap_east]
if {$key_channel < $key_channel_min} {
  puts [format "floorplan.tcl: warning: key RAM pin channels of %.3f um, under %.1f um, because the\
    engine pins reach up to %.2f um" $key_channel $key_channel_min [expr {max($pins_high(west), $pins_high(east))}]]
}

# Place the accumulator RAMs along the south end, above the register strip; the
# banks of A0 stand west towards engine 0 and those of A1 east towards engine 2.
# Where the engines' pins reach the row, the strip first gives up height, down to
# the narrowest that still holds rows with taps.
set acc_row [snap $register_strip $ram_grid up]
set clear_row [snap [expr {min($pins_low(west), $pins_low(east)) - $macro_halo - $acc_height}] $ram_grid down]
if {$clear_row < $acc_row && $clear_row >= $narrow_channel} {
  set acc_row $clear_row
}
lassign [engine_gaps $acc_row [expr {$acc_row + $acc_height}]] gap_west gap_east
set acc_channel [place_ram_row $acc_rams $acc_width $acc_row \
  [expr {$spine_left + $gap_west}] [expr {$spine_right - $gap_east}]]
puts [format "floorplan.tcl: accumulator row at %.2f um, pin channels %.3f um, engine gaps %.2f and %.2f um" \
  $acc_row $acc_channel $gap_west $gap_east]

# Fix the blocks and check that no engine pin lies under a RAM's halo
set macros [concat $engines $key_rams $acc_rams]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $engines {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach ram [concat $key_rams $acc_rams] {
      set box [$ram getBBox]
      if {[$pin xMax] >= [$box xMin] - $halo && [$pin xMin] <= [$box xMax] + $halo &&
          [$pin yMax] >= [$box yMin] - $halo && [$pin yMin] <= [$box yMax] + $halo} {
        error "floorplan.tcl: pin [[$iterm getMTerm] getName] of [$inst getName] lies under\
          the halo of [$ram getName]"
      }
    }
  }
}

# Keep cells out of channels beside a block that are too narrow for taps: for each
# side of each block, the nearest facing edge is the die's or another block's
set die [$block getDieArea]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch -- $side {
      west {set gap [$box xMin]}
      east {set gap [expr {[$die xMax] - [$box xMax]}]}
      south {set gap [$box yMin]}
      north {set gap [expr {[$die yMax] - [$box yMax]}]}
    }
    if {$side in {west east}} {
      set span [list [$box yMin] [$box yMax]]
    } else {
      set span [list [$box xMin] [$box xMax]]
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set facing [$other getBBox]
      switch -- $side {
        west {set distance [expr {[$box xMin] - [$facing xMax]}]; set lo [$facing yMin]; set hi [$facing yMax]}
        east {set distance [expr {[$facing xMin] - [$box xMax]}]; set lo [$facing yMin]; set hi [$facing yMax]}
        south {set distance [expr {[$box yMin] - [$facing yMax]}]; set lo [$facing xMin]; set hi [$facing xMax]}
        north {set distance [expr {[$facing yMin] - [$box yMax]}]; set lo [$facing xMin]; set hi [$facing xMax]}
      }
      set lo [expr {max($lo, [lindex $span 0])}]
      set hi [expr {min($hi, [lindex $span 1])}]
      if {$distance >= 0 && $hi > $lo && $distance < $gap} {
        set gap $distance
        set span [list $lo $hi]
      }
    }

    # Skip gaps within the halo, which lose their rows anyway, and channels wide enough for taps
    if {$gap <= $halo || $gap >= $narrow_channel * $dbu} {
      continue
    }
    lassign $span lo hi
    switch -- $side {
      west {set region [list [expr {[$box xMin] - $gap}] $lo [$box xMin] $hi]}
      east {set region [list [$box xMax] $lo [expr {[$box xMax] + $gap}] $hi]}
      south {set region [list $lo [expr {[$box yMin] - $gap}] $hi [$box yMin]]}
      north {set region [list $lo [$box yMax] $hi [expr {[$box yMax] + $gap}]]}
    }
    if {[dict exists $blocked $region]} {
      continue
    }
    dict set blocked $region 1
    create_blockage -region [lmap value $region {microns $value}] -soft
    puts [format "floorplan.tcl: soft blockage over the %.2f um channel %s of %s" \
      [microns $gap] $side [$inst getName]]
  }
}

# Cut the rows around the blocks, drop pieces too short for taps, and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_channel

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Place the ports after the grid, so that no pin lands under a strap
source [file dirname [info script]]/pins.tcl

# Record the starting figures before scan adds area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set figures [open $out/floorplan.figures w]
puts $figures "die_width_um $die_width"
puts $figures "die_height_um $die_height"
puts $figures "spine_width_um $spine_width"
puts $figures "engine_channel_west_um $channel_west"
puts $figures "engine_channel_east_um $channel_east"
puts $figures "key_channel_um $key_channel"
puts $figures "acc_channel_um $acc_channel"
puts $figures "register_strip_um $acc_row"
puts $figures "cell_area_um2 $cell_area"
puts $figures "macro_area_um2 $macro_area"
puts $figures "core_area_um2 $core_area"
puts $figures "utilization [expr {($cell_area + $macro_area) / $core_area}]"
close $figures
puts [format "floorplan.tcl: cells %.1f um2, blocks %.1f um2, utilization %.1f%%, spine cells %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Swap in the scan flops, by the engine's script with the tile's flop map
source [file dirname [info script]]/../engine/scan_swap.tcl
global_connect

report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
