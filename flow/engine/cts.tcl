# Engine clock tree

source [file dirname [info script]]/settings.tcl
set out $build_dir/4_cts
file mkdir $out
set_thread_count $::env(THREADS)

# Read the placed design
read_libraries
read_db $build_dir/3_place/$top.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the RAM clock pins off the clock net. The tree builder would give them
# a macro tree of their own, clocked well apart from the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ram_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts.tcl: [llength $ram_clock_pins] RAM clock pins taken off $clock_port for the tree"

# Build the tree, gated branches balanced against the free ones
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {$clock_leaf_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
if {$::env(PNR_SKEW_OPTION) ne ""} {
  lappend tree_options $::env(PNR_SKEW_OPTION) $clock_max_skew
}
clock_tree_synthesis {*}$tree_options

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
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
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

# Return the mean of a pin's early and late rising clock arrival at a corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts.tcl: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Return the input net of a tree buffer, or nothing at the clock port
proc feed_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each RAM on the register tree: a strong buffer at its clock pins, fed
# by a tap buffer that stands beside a driver of the tree. The tap starts on
# the net that feeds the nearest leaf buffer and climbs the tree until the RAM
# is clocked ahead of the registers' mean by the lead at the fast corner, so
# that the RAM's inputs meet its long hold time with few hold buffers; its
# outputs have time to spare for the earlier launch. The tap keeps the long
# wire to the RAM off the tree's own nets, whose balance it would upset.
set leaves [leaf_buffers $clock_net]
if {![llength $leaves]} {
  error "cts.tcl: the tree has no leaf buffers on the ungated clock"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_port ff]
set target [expr {$register_mean - $ram_clock_lead}]
set rams {}
foreach entry $ram_clock_pins {
  lassign $entry inst pin
  dict lappend rams [$inst getName] $pin
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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
    if {$arrival <= $target || [feed_net $driver] eq "" || [feed_net $driver] eq $clock_net} {
      break
    }
    set feed [feed_net $driver]
  }
  puts [format "cts.tcl: %s %s from %s, %.1f ps at the fast corner against a register mean of %.1f ps" \
    $name [join $pins /] [$feed getName] $arrival $register_mean]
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
close $figures
write_db $out/$top.odb
write_def $out/$top.def
