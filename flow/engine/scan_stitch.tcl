# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10.0 * $dbu}]

# Order the scan flops along a serpentine: bands of 10 um from south to north,
# walked west and east in turn, from the south-east corner where the scan
# ports are
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? $x : -$x}]
  lappend flops [list $band $key [$inst getName]]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] {
  lappend order [lindex $entry 2]
}
set count [llength $order]
if {$count < $scan_chains} {
  error "scan_stitch.tcl: only $count scan flops"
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
    if {![$iterm isOutputSignal]} {
      return
    }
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

# Never end a chain on a synchronizer's first stage
proc chain_end_ok {name} {
  expr {![string match *stage1* $name]}
}

# Cut the order into equal chains and wire each one. The kit's scan flops
# have only QN, so every link inverts.
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $order $first $last]
  if {![chain_end_ok [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  set first [expr {$last + 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: no scan ports for chain $chain"
  }

  # Feed the chain from its input port
  set previous [$scan_in getNet]
  foreach name $members {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [pin_net $inst QN]
  }

  # Take the output port off its tie and onto the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  puts "scan_stitch.tcl: chain $chain, [llength $members] flops, from [lindex $members 0] to [lindex $members end]"
}
