# Engine port placement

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
