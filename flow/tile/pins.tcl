# Tile pins

# Name every bit of the listed ports
proc port_bits {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc box_microns {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# Free edge between two blocks, less the halo on each side
proc gap_between {low high axis} {
  global macro_halo
  set index [expr {$axis eq "x" ? 0 : 1}]
  set from [expr {[lindex [box_microns $low] [expr {$index + 2}]] + $macro_halo}]
  set to [expr {[lindex [box_microns $high] $index] - $macro_halo}]
  return [format "%.3f-%.3f" $from $to]
}

# Copy every signal pin's shape from the layout whose place this tile takes,
# where a grade names one, so that its pins match that layout exactly
proc copy_pins {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins.tcl: no units or pins in $def"
  }
  set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
  set copied {}
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pins.tcl: unread pin in $def: [lindex [split $entry \n] 0]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins.tcl: $def has a pin $name that this tile lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    lappend copied $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $copied [$bterm getName]] < 0} {
      error "pins.tcl: $def has no pin [$bterm getName]"
    }
  }
  puts "pins.tcl: [llength $copied] pins copied from $def"
}

if {$pins_from ne ""} {
  copy_pins $pins_from
} else {
  # North: the key stream enters through the two key RAM pin channels, the low
  # half of the beat and its valid in the west one
  set beat_width [llength [port_bits {key_data[*]}]]
  set key_west key_valid
  set key_east key_credit
  for {set bit 0} {$bit < $beat_width} {incr bit} {
    lappend [expr {$bit < $beat_width / 2 ? "key_west" : "key_east"}] "key_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $key_west \
    -region top:[gap_between [lindex $key_rams 0] [lindex $key_rams 1] x]
  set_io_pin_constraint -pin_names $key_east \
    -region top:[gap_between [lindex $key_rams 2] [lindex $key_rams 3] x]

  # West and east: ciphertexts in and results out through the channels between the engines
  set_io_pin_constraint -pin_names [port_bits {ct_*}] \
    -region left:[gap_between [lindex $engines 1] [lindex $engines 0] y]
  set_io_pin_constraint -pin_names [port_bits {res_*}] \
    -region right:[gap_between [lindex $engines 3] [lindex $engines 2] y]

  # South: register port, scan, resets and clocks under the accumulator row, with the
  # core clock at the middle of the spine
  set spine_middle [expr {($spine_left + $spine_right) / 2}]
  place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $spine_middle 0] \
    -force_to_die_boundary
  set south [port_bits {reg_* scan_* clk_reg rst_n rst_reg_n}]
  set_io_pin_constraint -pin_names $south \
    -region bottom:[format "%.3f-%.3f" [expr {$spine_left + $macro_halo}] [expr {$spine_right - $macro_halo}]]

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_margin
}

# Report the ports on each edge, by where they were placed
set die [[ord::get_db_block] getDieArea]
foreach edge {north west east south} {
  set count($edge) 0
  set layers($edge) {}
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] south [expr {[$box yMin] - [$die yMin]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  incr count($edge)
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers($edge) [[$shape getTechLayer] getName] 1
    }
  }
}
foreach edge {north west east south} {
  puts "pins.tcl: $edge edge, $count($edge) pins on [join [lsort [dict keys $layers($edge)]] {, }]"
}
