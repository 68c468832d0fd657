# Move the register that drives each output port named in registers_beside_pins
# beside the port's pin. Sourced by place.tcl after the timing driven placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The instance that drives a net, or "" where a port or nothing drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach port $registers_beside_pins {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "registers_beside_pins.tcl: $port is no output port"
  }
  # Walk back through cells with one signal input until a register
  set inst [net_driver [$bterm getNet]]
  set steps 0
  while {$inst ne "" && ![[$inst getMaster] isSequential]} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [incr steps] > 8} {
      error "registers_beside_pins.tcl: $port is driven by [[$inst getMaster] getName] [$inst getName], not by a register through buffers and inverters"
    }
    set inst [net_driver [[lindex $inputs 0] getNet]]
  }
  if {$inst eq ""} {
    error "registers_beside_pins.tcl: no register drives $port"
  }
  # The pin's centre, brought inside the core by a row and the cell's size
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {max([$core xMin] + $row_height, min($x, [$core xMax] - [$master getWidth] - $row_height))}]
  set y [expr {max([$core yMin] + $row_height, min($y, [$core yMax] - [$master getHeight] - $row_height))}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "registers_beside_pins.tcl: %s moved beside %s, from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [$inst getName] $port [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
