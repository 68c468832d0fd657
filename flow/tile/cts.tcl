# Tile clock tree

source [file dirname [info script]]/settings.tcl
set out $build_dir/4_cts
file mkdir $out
set_thread_count $::env(THREADS)

# Read the placed design
read_libraries
read_db $build_dir/3_place/$top.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Leave out the repair's buffering against crosstalk where the router has it
if {$::env(PNR_CROSSTALK_OFF) ne ""} {
  {*}$::env(PNR_CROSSTALK_OFF)
}

# Take the engine and RAM clock pins off the clock net. The tree builder would
# put them on a macro tree of their own, clocked well apart from the registers.
set clock_net [[$block findBTerm $clock_port] getNet]
set engine_clock_pins {}
set ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $engine} {
    lappend engine_clock_pins $iterm
  } else {
    lappend ram_clock_pins [list $inst [[$iterm getMTerm] getName]]
  }
  $iterm disconnect
}
puts "cts.tcl: [llength $engine_clock_pins] engine and [llength $ram_clock_pins] RAM clock pins\
  taken off $clock_port for the tree"

# Move each clock gate to the middle of the registers that it clocks, where
# a grade asks for it. The placer leaves a gate by its enable logic, and the
# tree builder then drives the far leaves of a wide group, such as a key
# lane along the north edge, over one long wire from the gate.
if {$clock_gates_to_sinks} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  detailed_placement
  puts "cts.tcl: $moved clock gates moved to the middle of their registers"
}

# Build both trees, gated branches balanced against the free ones
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {$clock_leaf_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
if {$::env(PNR_SKEW_OPTION) ne ""} {
  lappend tree_options $::env(PNR_SKEW_OPTION) $clock_max_skew
}
clock_tree_synthesis {*}$tree_options

# Give the register port clock a buffer at its port if the tree builder left
# its few registers on the port's net, because sign-off wants a built tree
set register_clock_net [[$block findBTerm $register_clock_port] getNet]
set bare_sinks 0
foreach iterm [$register_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    incr bare_sinks
  }
}
if {$bare_sinks} {
  insert_buffer -net [$register_clock_net getName] -buffer_cell $clock_root_buffer \
    -buffer_name clkbuf_root_$register_clock_port -net_name clknet_root_$register_clock_port
  puts "cts.tcl: $bare_sinks registers on the $register_clock_port port, buffered at the port"
}

# Time the trees as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the input net of a tree buffer, or nothing at the clock port
proc feed_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Return the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Make a clock buffer at a place in microns, fed from a net
proc clock_buffer {master name x y feed} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc output_net {inst} {
  [$inst findITerm Y] getNet
}


# Read the engines' insertion delay from their views
read_engine_insertion

# Find where the trunk runs: from the clock port up the spine to the middle of
# the four engine pins, where a buffer for each column of pins drives a branch
# buffer beside that column
proc pin_centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [pin_centre [[$block findBTerm $clock_port] getBBox]] port_x port_y

# Delay the register tree at its root, a buffer at a time, where a build
# gives an aim for the registers' mean clock arrival at SS on the placement's
# wires; keep each buffer that brings the mean nearer the aim
if {$clock_tree_aim ne ""} {
  set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set mean [mean_clock_arrival $clock_port ss]
  set delays 0
  set kept {}
  while {$mean < $clock_tree_aim} {
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delay [clock_buffer $clock_tree_delay_buffer clkbuf_tree_delay$delays [expr {$port_x - 2.0}] \
      [expr {$port_y + (4 + 2 * $delays) * $row}] $clock_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [output_net $delay]
    }
    estimate_parasitics -placement
    set delayed [mean_clock_arrival $clock_port ss]
    if {abs($delayed - $clock_tree_aim) < abs($mean - $clock_tree_aim)} {
      lappend kept $delay
      set mean $delayed
      incr delays
      continue
    }
    set net [output_net $delay]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    break
  }
  foreach inst $kept {
    set_dont_touch [list [$inst getName] [[output_net $inst] getName]]
  }
  puts [format "cts.tcl: register tree delayed by %d buffers, mean clock arrival %.1f ps at SS against an aim of %.1f ps" \
    $delays $mean $clock_tree_aim]
}

set pins_x 0.0
set pins_y 0.0
foreach iterm $engine_clock_pins {
  lassign [pin_centre [$iterm getBBox]] x y
  set pins_x [expr {$pins_x + $x / [llength $engine_clock_pins]}]
  set pins_y [expr {$pins_y + $y / [llength $engine_clock_pins]}]
}
set columns {}
foreach iterm $engine_clock_pins {
  lassign [pin_centre [$iterm getBBox]] x y
  dict lappend columns [expr {$x < $pins_x ? "west" : "east"}] $iterm
}

# Build the trunk
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set trunk_root [clock_buffer $trunk_buffer clkbuf_trunk_root $port_x [expr {$port_y + 2 * $row}] $clock_net]
set trunk_cells [list $trunk_root]
dict for {side pins} $columns {
  set column_x 0.0
  set column_y 0.0
  foreach iterm $pins {
    lassign [pin_centre [$iterm getBBox]] x y
    set column_x [expr {$column_x + $x / [llength $pins]}]
    set column_y [expr {$column_y + $y / [llength $pins]}]
  }
  set outward [expr {$side eq "west" ? -1.0 : 1.0}]
  set centre [clock_buffer $trunk_buffer clkbuf_trunk_centre_$side [expr {$pins_x + 2.0 * $outward}] $pins_y \
    [output_net $trunk_root]]
  set branch [clock_buffer $trunk_branch_buffer clkbuf_trunk_$side [expr {$column_x - ($macro_halo + 2.0) * $outward}] \
    $column_y [output_net $centre]]
  foreach iterm $pins {
    $iterm connect [output_net $branch]
  }
  lappend trunk_cells $centre $branch
}

# Return how far the engines' registers, as their views give them, stand from
# the registers of their ports on the top: the mean over the engines and the
# corners, and each corner's in corner_error
proc trunk_error {} {
  global corners engine_clock_pins clock_port corner_error
  estimate_parasitics -placement
  set sum 0.0
  foreach corner $corners {
    set sinks [dict get [::clock_arrival::sinks $clock_port] $corner]
    set corner_error($corner) 0.0
    foreach iterm $engine_clock_pins {
      set name [[$iterm getInst] getName]
      set pin "$name/[[$iterm getMTerm] getName]"
      set inside [expr {[clock_arrival $pin $corner] + [engine_insertion $pin $corner]}]
      set error [expr {$inside - [lindex [port_register_mean $name $sinks] 0]}]
      set corner_error($corner) [expr {$corner_error($corner) + $error / [llength $engine_clock_pins]}]
    }
    set sum [expr {$sum + $corner_error($corner)}]
  }
  expr {$sum / [llength $corners]}
}

# Delay the trunk at its root, a buffer at a time, while that brings the pins
# nearer their aim; take back the buffer that overshoots
set error [trunk_error]
set delays 0
while {1} {
  set feed [feed_net $trunk_root]
  set delay [clock_buffer $trunk_delay_buffer clkbuf_trunk_delay$delays $port_x \
    [expr {$port_y + (4 + 2 * $delays) * $row}] $feed]
  [$trunk_root findITerm A] disconnect
  [$trunk_root findITerm A] connect [output_net $delay]
  set delayed [trunk_error]
  if {abs($delayed) < abs($error)} {
    lappend trunk_cells $delay
    incr delays
    set error $delayed
    continue
  }
  set net [output_net $delay]
  [$trunk_root findITerm A] disconnect
  [$trunk_root findITerm A] connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  set error [trunk_error]
  break
}
foreach inst $trunk_cells {
  set_dont_touch [list [$inst getName] [[output_net $inst] getName]]
}
puts [format "cts.tcl: engine trunk of %d buffers, %d of them for delay" [llength $trunk_cells] $delays]
foreach corner $corners {
  puts [format "cts.tcl: %s: engine registers %+.1f ps from those of their ports" $corner $corner_error($corner)]
}

# Find the buffers that drive registers on the ungated part of the tree
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
            [string match clkbuf_trunk* [$inst getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set drives_registers 0
          foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isSequential] && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
              set drives_registers 1
            }
          }
          if {$drives_registers} {
            lappend found $inst
          } else {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Hang each RAM on the register tree as the engine does: a strong buffer at its
# clock pins, fed by a tap buffer beside a driver of the tree. The tap starts on
# the net that feeds the nearest leaf buffer and climbs the tree until the RAM
# is clocked ahead of the registers' mean by the lead at the fast corner.
set leaves [leaf_buffers $clock_net]
if {![llength $leaves]} {
  error "cts.tcl: the tree has no leaf buffers on the ungated clock"
}
set register_mean(ff) [mean_clock_arrival $clock_port ff]
set target [expr {$register_mean(ff) - $ram_clock_lead}]
set rams {}
foreach entry $ram_clock_pins {
  lassign $entry inst pin
  dict lappend rams [$inst getName] $pin
}
set halo [expr {round($macro_halo * $dbu)}]
dict for {name pins} $rams {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest leaf buffer
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Place the RAM's buffer outside its halo, beside its clock pins
  set buffer [odb::dbInst_create $block [$db findMaster $ram_clock_buffer] "clkbuf_ram_$name"]
  set net [odb::dbNet_create $block "clknet_ram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set ram_box [$inst getBBox]
  if {$x - [$ram_box xMin] < [$ram_box xMax] - $x} {
    set x [expr {[$ram_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$ram_box xMax] + $halo}]
  }
  set y [expr {min($y, [$ram_box yMax] - $halo)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Feed it from a tap buffer
  set tap [odb::dbInst_create $block [$db findMaster $ram_tap_buffer] "clkbuf_ram_tap_$name"]
  set tap_net [odb::dbNet_create $block "clknet_ram_tap_$name"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  $tap setPlacementStatus PLACED

  # Climb from the leaf's feed until the RAM is clocked early enough
  set feed [feed_net $nearest]
  while {1} {
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed
    set driver [net_driver $feed]
    $tap setLocation {*}[$driver getLocation]
    estimate_parasitics -placement
    set arrival [clock_arrival "$name/[lindex $pins 0]" ff]
    # Stop below the root and below a held delay buffer of the register tree
    set next [feed_net $driver]
    if {$arrival <= $target || $next eq "" || $next eq $clock_net || [$next isDoNotTouch]} {
      break
    }
    set feed $next
  }
  puts [format "cts.tcl: %s %s from %s, %.1f ps at the fast corner against a register mean of %.1f ps" \
    $name [join $pins /] [$feed getName] $arrival $register_mean(ff)]
}
global_connect
detailed_placement

# Reload the constraints with the tree built, so that the port budgets count
# from the mean clock arrival at the registers
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $out/tree_built.rpt

# Repair setup at the slow corner and hold at the fast one
set cells_before [llength [$block getInsts]]
repair_setup
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_after_setup}]
puts "cts.tcl: [expr {$cells_after_setup - $cells_before}] cells added by setup repair, $hold_cells by hold repair"

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the timing after the tree
estimate_parasitics -placement
report_clock_tree $out/tree_repaired.rpt
report_stage_figures $out cts
set figures [open $out/cts.figures a]
puts $figures "hold_cells $hold_cells"
puts $figures "trunk_delay_buffers $delays"
close $figures
write_db $out/$top.odb
write_def $out/$top.def
