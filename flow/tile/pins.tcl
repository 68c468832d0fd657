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

# Read the signal pins of a DEF: name, layer, shape and place, in microns
proc read_def_pins {text} {
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] ||
      ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins.tcl: no units or pins in the layout whose pin order this tile keeps"
  }
  set pins {}
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pins.tcl: unread pin [lindex [split $entry \n] 0]"
    }
    lappend pins [list $name $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $units}}] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $pins
}

# Power and ground shapes on one layer, in microns
proc supply_shapes {layer} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        }
      }
    }
  }
  return $shapes
}

# Walk the pins of one edge in their order onto the tracks of their layers:
# each at or past its target, past the last pin, two tracks past the last on
# its layer, and a free track clear of any supply strap that ends within 5 um
# of the edge, so that the router can reach it
proc walk_edge {entries edge} {
  global die_width die_height pin_straps
  set tech [ord::get_db_tech]
  set last -1e9
  set walked {}
  foreach entry $entries {
    lassign $entry along name layer shape target inset
    set tech_layer [$tech findLayer $layer]
    set pitch [microns [$tech_layer getPitch]]
    set clearance [expr {[microns [$tech_layer getSpacing]] + $pitch}]
    if {![info exists pin_straps($layer)]} {
      set pin_straps($layer) [supply_shapes $layer]
    }
    set position [expr {$along + ceil(($target - $along) / $pitch - 1e-6) * $pitch}]
    set axis [expr {$edge in {north south} ? 0 : 1}]
    set across [expr {1 - $axis}]
    while 1 {
      set low [expr {max($last + 0.001, [info exists last_on($layer)] ? $last_on($layer) + 2 * $pitch - 1e-6 : -1e9)}]
      while {$position < $low} {
        set position [expr {$position + $pitch}]
      }
      switch -- $edge {
        west {set origin [list $inset $position]}
        east {set origin [list [expr {$die_width - $inset}] $position]}
        north {set origin [list $position [expr {$die_height - $inset}]]}
        south {set origin [list $position $inset]}
      }
      lassign $shape x1 y1 x2 y2
      lassign $origin px py
      set box [list [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
      set blocked 0
      foreach strap $pin_straps($layer) {
        set gap [expr {max([lindex $strap $across] - [lindex $box [expr {$across + 2}]], [lindex $box $across] - [lindex $strap [expr {$across + 2}]])}]
        if {$gap < 5.0 && [lindex $box $axis] < [lindex $strap [expr {$axis + 2}]] + $clearance &&
            [lindex $strap $axis] < [lindex $box [expr {$axis + 2}]] + $clearance} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        break
      }
      set position [expr {$position + $pitch}]
    }
    set last $position
    set last_on($layer) $position
    lappend walked [list $name $tech_layer $box $position]
  }
  return $walked
}

# Place the pins afresh on this outline in the order that they take along
# each edge of an earlier layout. The west and east pins keep their heights;
# each key pin group keeps its place beside the key RAM that bounds its
# channel on the tile centre's side; the south pins are spread in proportion
# over the new spine. Each pin then moves to the next track of its layer that
# keeps the order, stays two tracks from the last pin on its layer and clears
# the supply straps.
proc place_pins_in_order {def} {
  global die_width die_height spine_left spine_right macro_halo key_rams engines
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] ||
      ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
    error "pins.tcl: no die in $def"
  }
  set old_width [expr {double($old_width) / $units}]
  set old_height [expr {double($old_height) / $units}]
  if {abs($old_height - $die_height) > 1e-6} {
    error "pins.tcl: $def is $old_height um high, this tile $die_height um"
  }

  # Old key RAM places and the old spine, from the engines' places
  set old_keys {}
  foreach {- x} [regexp -all -inline {\n    - \S+ fakeram7_256x256 \+ \S+ \( (\d+) \d+ \)} $text] {
    lappend old_keys [expr {double($x) / $units}]
  }
  set old_engines {}
  foreach {- x} [regexp -all -inline {\n    - \S+ bru_engine \+ \S+ \( (\d+) \d+ \)} $text] {
    lappend old_engines [expr {double($x) / $units}]
  }
  if {[llength $old_keys] != 4 || [llength $old_engines] != 4} {
    error "pins.tcl: $def holds [llength $old_keys] key RAMs and [llength $old_engines] engines"
  }
  set old_keys [lsort -real $old_keys]
  set old_spine_right [tcl::mathfunc::max {*}$old_engines]
  set old_spine_left [expr {$old_width - $old_spine_right}]
  set new_keys [lmap inst $key_rams {lindex [box_microns $inst] 0}]
  set new_keys [lsort -real $new_keys]
  set key_width [expr {[lindex [box_microns [lindex $key_rams 0]] 2] - [lindex [box_microns [lindex $key_rams 0]] 0]}]

  # Edge of each pin and its place along the edge on the new outline
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set south_from [expr {$old_spine_left + $macro_halo}]
  set south_scale [expr {($spine_right - $spine_left - 2 * $macro_halo) / ($old_spine_right - $old_spine_left - 2 * $macro_halo)}]
  foreach edge {north south west east} {
    set placed($edge) {}
  }
  foreach pin [read_def_pins $text] {
    lassign $pin name layer shape x y
    set distances [list north [expr {$old_height - $y}] south $y west $x east [expr {$old_width - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch -- $edge {
      west {set along $y; set target $y}
      east {set along $y; set target $y}
      north {
        set along $x
        if {$x < $old_width / 2} {
          set target [expr {$x + [lindex $new_keys 1] - [lindex $old_keys 1]}]
        } else {
          set target [expr {$x + [lindex $new_keys 2] - [lindex $old_keys 2]}]
        }
      }
      south {
        set along $x
        set target [expr {$spine_left + $macro_halo + ($x - $south_from) * $south_scale}]
      }
    }
    lappend placed($edge) [list $along $name $layer $shape $target [dict get $distances $edge]]
  }

  # Walk each edge in the old order onto free tracks. Where the south pins
  # run past the spine, their spread shrinks by half a percent a try.
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach edge {north south west east} {
    set entries [lsort -real -index 0 $placed($edge)]
    set scale $south_scale
    set shift 0.0
    if {$edge in {west east}} {
      set pair [expr {$edge eq "west" ? {1 0} : {3 2}}]
      set middle [expr {([lindex [box_microns [lindex $engines [lindex $pair 0]]] 3] + \
        [lindex [box_microns [lindex $engines [lindex $pair 1]]] 1]) / 2}]
    }
    for {set try 0} {$try < 40} {incr try} {
      if {$edge eq "south"} {
        set entries [lmap entry $entries {
          lreplace $entry 4 4 [expr {$spine_left + $macro_halo + ([lindex $entry 0] - $south_from) * $scale}]
        }]
      }
      set walked [walk_edge [lmap entry $entries {lreplace $entry 4 4 [expr {[lindex $entry 4] + $shift}]}] $edge]
      set ends($edge) [lmap item $walked {lindex $item 3}]
      if {$edge eq "south"} {
        if {[tcl::mathfunc::max {*}$ends($edge)] <= $spine_right - $macro_halo} {
          break
        }
        set scale [expr {$scale * 0.995}]
      } elseif {$edge in {west east} && $try < 4} {
        # Centre the group in the channel between the engines, as the straps
        # push it along
        set shift [expr {$shift + $middle - ([lindex $ends($edge) 0] + [lindex $ends($edge) end]) / 2}]
      } else {
        break
      }
    }
    if {$edge eq "south"} {
      puts [format "pins.tcl: south pins spread over %.1f%% of their earlier span" [expr {100 * $scale}]]
    }
    foreach item $walked {
      lassign $item name tech_layer box position
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pins.tcl: $def has a pin $name that this tile lacks"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tech_layer {*}[lmap value $box {expr {round($value * $dbu)}}]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }

  # Refuse a pin pushed out of its channel or off the spine
  foreach edge {north south} {
    if {![info exists ends($edge)]} {
      error "pins.tcl: no pin on the $edge edge of $def"
    }
  }
  foreach edge {west east} pair {{1 0} {3 2}} {
    set low [expr {[lindex [box_microns [lindex $engines [lindex $pair 0]]] 3] + $macro_halo}]
    set high [expr {[lindex [box_microns [lindex $engines [lindex $pair 1]]] 1] - $macro_halo}]
    foreach position $ends($edge) {
      if {$position < $low || $position > $high} {
        error [format "pins.tcl: a %s pin at %.3f um lies outside the engine channel, %.3f to %.3f um" $edge $position $low $high]
      }
    }
  }
  set south_last [tcl::mathfunc::max {*}$ends(south)]
  if {$south_last > $spine_right - $macro_halo} {
    error [format "pins.tcl: south pins reach %.3f um, past the spine's %.3f um" $south_last [expr {$spine_right - $macro_halo}]]
  }
  foreach position $ends(north) {
    set inside 0
    foreach {left right} [list [expr {[lindex $new_keys 0] + $key_width}] [lindex $new_keys 1] \
        [expr {[lindex $new_keys 2] + $key_width}] [lindex $new_keys 3]] {
      if {$position > $left + $macro_halo && $position < $right - $macro_halo} {
        set inside 1
      }
    }
    if {!$inside} {
      error [format "pins.tcl: a north pin at %.3f um lies outside the key RAM channels" $position]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins.tcl: $def has no pin [$bterm getName]"
    }
  }
  puts "pins.tcl: $count pins placed in the order of $def"
}

if {$pins_from ne ""} {
  copy_pins $pins_from
} elseif {$pin_order_from ne ""} {
  place_pins_in_order $pin_order_from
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
