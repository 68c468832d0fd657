# Tile scan chain stitching by location
#
# The engines' chains are already wired through the netlist. The top's scan
# flops are parted by the clock port behind their clock pin, and each clock's
# flops are cut into columns across the spine, one a chain. A column is walked
# along bands from south to north, east and west in turn, and every chain runs
# from its scan_in bit to its scan_out bit. Each synchronizer's second stage
# follows its first in the chain, so that in shift mode the first stage still
# feeds that one flop alone, and no chain ends on a first stage. A build that
# sets scan_engine_segments stitches the core clock's chains in
# scan_segments.tcl instead, behind the engines' chains.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {$scan_band * $dbu}]

# Port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch.tcl: no clock port behind [$inst getName]"
}

# Return the cell or port that drives a register's clock pin
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Return the net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a driver whose output nobody reads, and what fed only that driver
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# Link a chain's flops from a net to its scan_out port and return the number
# of links delayed between clock gates
proc stitch_chain {chain members previous link_buffer} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_driver ""
  set delayed 0
  foreach name $members {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }

    # Delay a link between two clock gates, whose branches can differ by
    # 50 ps at the fast corner, more than hold repair on the global routes
    # reliably recovers
    set driver [clock_driver $inst]
    if {$previous_driver ne "" && $driver ne $previous_driver} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $link_buffer] "scan_link_buffer_$name"]
      set delayed_net [odb::dbNet_create $block "scan_link_$name"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $delayed_net
      set location [$inst getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      set previous $delayed_net
      incr delayed
    }
    $si connect $previous
    set previous [pin_net $inst QN]
    set previous_driver $driver
  }

  # Take the output port off its constant and onto the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  return $delayed
}

# Collect the scan flops with their centres, by clock
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops([clock_root $inst]) [list $x $y [$inst getName]]
}
set listed [dict keys $scan_chains]
foreach clock [array names flops] {
  if {$clock ni $listed} {
    error "scan_stitch.tcl: [llength $flops($clock)] scan flops on $clock, which has no chain"
  }
}

# A build may end each engine chain with a segment of top flops, which
# stitches the core clock's chains apart from the loop below
set stitched_clocks {}
if {$scan_engine_segments} {
  source [file dirname [info script]]/scan_segments.tcl
}

dict for {clock chains} $scan_chains {
  if {$clock in $stitched_clocks} {
    continue
  }
  if {![info exists flops($clock)]} {
    error "scan_stitch.tcl: no scan flops on $clock"
  }

  # Cut the clock's flops into columns and walk each one in bands
  set columns [lsort -integer -index 0 $flops($clock)]
  set count [llength $columns]
  set first 0
  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set walk {}
    foreach flop [lrange $columns $first $last] {
      lassign $flop x y name
      set band [expr {int($y / $band_height)}]
      lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $name]
    }
    set members($chain) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {lindex $entry 2}]
    set first [expr {$last + 1}]
  }

  # Move each synchronizer's second stage right behind its first; the two carry
  # the wrapper's register names, with the synthesized cell's suffix after a $
  set by_register {}
  foreach flop $flops($clock) {
    set name [lindex $flop 2]
    dict set by_register [regsub {\$.*$} $name ""] $name
  }
  lassign $scan_sync_stages stage1 stage2
  foreach chain $chains {
    foreach name $members($chain) {
      set register [regsub {\$.*$} $name ""]
      if {![string match *.$stage1 $register]} {
        continue
      }
      set partner [string range $register 0 end-[string length $stage1]]$stage2
      if {![dict exists $by_register $partner]} {
        error "scan_stitch.tcl: no second stage beside $name"
      }
      set second [dict get $by_register $partner]
      foreach other $chains {
        set members($other) [lsearch -all -inline -not -exact $members($other) $second]
      }
      set at [lsearch -exact $members($chain) $name]
      set members($chain) [linsert $members($chain) [expr {$at + 1}] $second]
    }
  }

  foreach chain $chains {
    set members_of_chain $members($chain)

    # Never end a chain on a synchronizer's first stage
    if {[string match *.$stage1 [regsub {\$.*$} [lindex $members_of_chain end] ""]]} {
      set members_of_chain [linsert [lrange $members_of_chain 0 end-2] end \
        [lindex $members_of_chain end] [lindex $members_of_chain end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch.tcl: no scan ports for chain $chain"
    }

    # Feed the chain from its input port
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set delayed [stitch_chain $chain $members_of_chain $previous $scan_link_buffer]
    puts "scan_stitch.tcl: chain $chain on $clock, [llength $members_of_chain] flops,\
      $delayed links between clock gates delayed, from [lindex $members_of_chain 0] to [lindex $members_of_chain end]"
  }
}
