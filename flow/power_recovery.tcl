# Power recovery on the routed database

# Sourced by each level's recover.tcl after its settings
if {!$power_recovery} {
  puts "recover.tcl: no power recovery"
  exit
}
set out $build_dir/5_route
set_thread_count $::env(THREADS)

# Read the routed design and the parasitics of its routes
read_libraries
read_db $out/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/$top.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Leave out the repair's buffering against crosstalk where the router has it
if {$::env(PNR_CROSSTALK_OFF) ne ""} {
  {*}$::env(PNR_CROSSTALK_OFF)
}

# Hold the clock network and the spare cells as they stand
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend held [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held [[$iterm getInst] getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend held [$inst getName]
  }
}

# Hold the cells between the ports and their first or last registers where a
# build asks for it, because the flat timing of the tile reads those paths
# worse than the level's own timing does
if {$power_recovery_keep_ports} {
  set port_cells {}
  set seen [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend frontier [list $net [$bterm getIoType]]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} {
          continue
        }
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
          dict set seen [$inst getName] 1
          lappend port_cells [$inst getName]
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
              lappend next [list $other_net $direction]
            }
          }
        }
      }
    }
    set frontier $next
  }
  lappend held {*}$port_cells
  puts "recover.tcl: [llength $port_cells] cells on the ports' paths held"
}
set_dont_touch $held
file copy -force $out/route.figures $out/route_before_recovery.figures

# Record each signal net's pins, their cells and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Return whether a name matches one of the patterns
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return the smaller cells of a master's function and threshold voltage that
# the flow may place, smallest first
proc smaller_masters {master} {
  global power_recovery_cells dont_use
  set db [ord::get_db]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set name [$master getName]
  set vt [lindex [split $name _] end]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    return {}
  }
  set found {}
  foreach equivalent [sta::find_equiv_cells $lib_cell] {
    set other [get_name $equivalent]
    if {$other eq $name || [lindex [split $other _] end] ne $vt} {
      continue
    }
    set other_master [$db findMaster $other]
    if {$other_master eq "NULL" || [$other_master getWidth] * [$other_master getHeight] >= $area} {
      continue
    }
    if {[matches_any $dont_use $other] && ![matches_any $power_recovery_cells $other]} {
      continue
    }
    lappend found [list $other [expr {[$other_master getWidth] * [$other_master getHeight]}]]
  }
  lmap entry [lsort -index 1 -integer $found] {lindex $entry 0}
}

# Return the worst setup slack through a cell's pins, in ps
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return whether a cell's output edges stay within the recovery's slew bound
proc cell_slew_ok {name} {
  global power_recovery_slew_limit
  if {$power_recovery_slew_limit eq ""} {
    return 1
  }
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $power_recovery_slew_limit} {
      return 0
    }
  }
  return 1
}

# Give the setup slack above the margin to smaller cells of the same function
# and threshold voltage, the cells with most slack first. A cell keeps the
# smallest master that leaves every path through it at the margin or better,
# its output edges within the slew bound where a build sets one, and the
# block's worst slack no worse than the margin or than it was.
proc downsize_cells {held} {
  global power_recovery_setup_margin
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master isFiller] || [$inst isDoNotTouch]
        || [string match ICG* [$master getName]] || [$inst getName] in $held} {
      continue
    }
    set smaller [smaller_masters $master]
    if {![llength $smaller]} {
      continue
    }
    set slack [cell_slack [$inst getName]]
    if {$slack > $power_recovery_setup_margin} {
      lappend candidates [list [$inst getName] $slack $smaller]
    }
  }
  set floor [expr {min($power_recovery_setup_margin, [sta::worst_slack -max])}]
  set downsized 0
  foreach entry [lsort -index 1 -real -decreasing $candidates] {
    lassign $entry name slack smaller
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    foreach other $smaller {
      replace_cell $name $other
      if {[cell_slack $name] >= $power_recovery_setup_margin && [cell_slew_ok $name]
          && [sta::worst_slack -max] >= $floor} {
        incr downsized
        break
      }
      replace_cell $name $original
    }
  }
  puts "recover.tcl: [llength $candidates] cells with slack above the margin, $downsized downsized"
}

# Legalize the changed cells, drop the wires of every net whose pins changed
# or moved, route those nets again, fill the rows and time the extracted
# routes; return the count of nets routed again and of router violations
proc route_changes {label} {
  global block before out route_threads bottom_routing_layer top_routing_layer fill_cells platform_dir top
  detailed_placement
  check_placement -verbose
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $out/congestion_$label.rpt
  file delete -force $out/drc.rpt
  set_thread_count $route_threads
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
  set_thread_count $::env(THREADS)
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  set report [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report

  # Save the routes before extraction, which drops the router's patches
  write_db $out/$top.odb
  write_def $out/$top.def
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$top.spef
  read_spef $out/$top.spef
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  list $rerouted $markers
}

# Downsize, and mend any slew or load limit that a smaller cell broke
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
downsize_cells $held
repair_design
set resized 0
foreach name [dict keys $masters_before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
lassign [route_changes recovery] rerouted markers
puts "recover.tcl: $resized cells resized, $rerouted nets routed again, $markers router violations left"

# Pad hold on the extracted routes where a smaller cell broke the margin
remove_fillers
set cells_before_hold [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_MISSED_ONLY)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
incr added $hold_cells
lassign [route_changes recovery_hold] hold_rerouted markers
puts "recover.tcl: $hold_cells hold buffers added, $hold_rerouted nets routed again, $markers router violations left"

# Report the extracted routes
report_clock_tree $out/tree_route.rpt
report_stage_figures $out route
set figures [open $out/route.figures a]
puts $figures "router_violations $markers"
puts $figures "recovery_resized $resized"
puts $figures "recovery_added $added"
puts $figures "recovery_hold_cells $hold_cells"
puts $figures "recovery_nets [expr {$rerouted + $hold_rerouted}]"
close $figures
