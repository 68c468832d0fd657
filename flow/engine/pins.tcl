# Engine port placement

# Copy every signal pin from the layout whose ports and pin order this engine
# keeps, at the same height and the same distance from the east edge
proc copy_pins {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> - - def_right -] ||
      ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins.tcl: no units, die or pins in $def"
  }
  set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
  set shift [expr {[[$block getDieArea] xMax] - round($def_right * $scale)}]
  set copied {}
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pins.tcl: unread pin in $def: [lindex [split $entry \n] 0]"
    }
    if {$x + $x2 != $def_right} {
      error "pins.tcl: pin $name of $def is not on its east edge"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins.tcl: $def has a pin $name that this engine lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x + $x1) * $scale) + $shift}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale) + $shift}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    lappend copied $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $copied [$bterm getName]] < 0} {
      error "pins.tcl: $def has no pin [$bterm getName]"
    }
  }
  puts "pins.tcl: [llength $copied] pins copied from $def, moved [expr {$shift / double([$block getDbUnitsPerMicron])}] um"
}

if {$pins_from ne ""} {
  copy_pins $pins_from
  return
}

# List the interfaces northward from the south end of the east edge, in the
# order in which the tile's spine meets them: results to the spine adder
# nearest the tile centre, digits in, the clock, commands and configuration,
# key beats from the key buffers further north, twiddle writes and scan
set interfaces {
  results {out_valid out_data[*]}
  digits {in_valid in_data[*]}
  clock {clk}
  commands {rst_n cmd_valid cmd_op[*] busy cfg_q_high[*]}
  keys {key_valid key_data[*]}
  twiddles {tw_write tw_addr[*] tw_data[*]}
  scan {scan_en scan_in[*] scan_out[*]}
}

# Collect the port names of each interface and count them
set total 0
foreach {name patterns} $interfaces {
  set ports($name) {}
  foreach port [get_ports $patterns] {
    lappend ports($name) [get_name $port]
  }
  incr total [llength $ports($name)]
}
if {$total != [llength [get_ports *]]} {
  error "pins.tcl: the interfaces name $total of [llength [get_ports *]] ports"
}

# Give each interface a stretch of the group in proportion to its pins, and
# at least 1 um, so that the clock pin has tracks to choose from
set weights 0
foreach {name patterns} $interfaces {
  set weight($name) [expr {max(1.0 * $total / $pin_group_length, [llength $ports($name)])}]
  set weights [expr {$weights + $weight($name)}]
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set start [expr {[$core yMin] / double($dbu) + $pin_group_start}]
foreach {name patterns} $interfaces {
  set length [expr {$pin_group_length * $weight($name) / $weights}]
  set region [format "%s:%.3f-%.3f" $pin_edge $start [expr {$start + $length}]]
  set_io_pin_constraint -region $region -pin_names $ports($name)
  puts "pins.tcl: $name, [llength $ports($name)] ports, $region"
  set start [expr {$start + $length}]
}

place_pins -hor_layers $pin_layers -ver_layers M5
