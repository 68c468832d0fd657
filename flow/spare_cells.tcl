# Spare cell groups

# Cells of a group, by name within the group and master. Inputs are tied low
# by the group's own tie cell and outputs stay open. The flop is a plain one,
# off the scan chains, with its clock pin on the level's clock.
set spare_group_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_flop_clock_pin CLK
set spare_register_flop {dff_reg DFFHQNx1_ASAP7_75t_R}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sample the rows every 1.08 um across them and 2 um along them; a group may
# stand at every fourth sample across and every third along
set samples {}
set candidate_samples {}
set row_list {}
foreach row [lsort -command {apply {{a b} {
  set boxa [$a getBBox]
  set boxb [$b getBBox]
  expr {[$boxa yMin] != [$boxb yMin] ? [$boxa yMin] - [$boxb yMin] : [$boxa xMin] - [$boxb xMin]}
}}} [$block getRows]] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] $row]
  set row_number [expr {[$box yMin] / [$box dy]}]
  if {$row_number % 4 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column 0
  for {set x [expr {[$box xMin] / double($dbu) + 0.5}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
    if {$row_number % 16 == 0 && $column % 3 == 0} {
      lappend candidate_samples [llength $samples]
    }
    lappend samples [list $x $y]
    incr column
  }
}
if {![llength $samples]} {
  error "spare_cells.tcl: no rows to sample"
}

# Choose group centres among the samples, greedily, each where it reaches the
# most samples that no chosen centre reaches yet, until every sample is reached
set radius_squared [expr {$spare_radius * $spare_radius}]
set buckets [dict create]
set index 0
foreach point $samples {
  dict lappend buckets [list [expr {int([lindex $point 0] / $spare_radius)}] [expr {int([lindex $point 1] / $spare_radius)}]] $index
  incr index
}
set candidates {}
set reach {}
set sample_reach [lrepeat [llength $samples] {}]
foreach index $candidate_samples {
  lassign [lindex $samples $index] x y
  set candidate [llength $candidates]
  lappend candidates [list $x $y]
  set reached {}
  set bucket_x [expr {int($x / $spare_radius)}]
  set bucket_y [expr {int($y / $spare_radius)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach other [dict get $buckets $key] {
        lassign [lindex $samples $other] other_x other_y
        if {($other_x - $x) ** 2 + ($other_y - $y) ** 2 <= $radius_squared} {
          lappend reached $other
          lset sample_reach $other [concat [lindex $sample_reach $other] $candidate]
        }
      }
    }
  }
  lappend reach $reached
}
set counts [lmap reached $reach {llength $reached}]
set covered [lrepeat [llength $samples] 0]
set left [llength $samples]
set chosen {}
while {$left > 0} {
  set best -1
  set best_count 0
  set candidate 0
  foreach count $counts {
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
    incr candidate
  }
  if {$best < 0} {
    error "spare_cells.tcl: $left samples out of reach of every candidate"
  }
  lappend chosen $best
  foreach other [lindex $reach $best] {
    if {[lindex $covered $other]} {
      continue
    }
    lset covered $other 1
    incr left -1
    foreach candidate [lindex $sample_reach $other] {
      lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
    }
  }
}

# Drop a group whose every sample another group also reaches, latest first
set chosen_reach [lrepeat [llength $samples] 0]
foreach candidate $chosen {
  foreach other [lindex $reach $candidate] {
    lset chosen_reach $other [expr {[lindex $chosen_reach $other] + 1}]
  }
}
set kept {}
foreach candidate [lreverse $chosen] {
  set needed 0
  foreach other [lindex $reach $candidate] {
    if {[lindex $chosen_reach $other] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $candidate
  } else {
    foreach other [lindex $reach $candidate] {
      lset chosen_reach $other [expr {[lindex $chosen_reach $other] - 1}]
    }
  }
}
set anchors [lmap candidate [lreverse $kept] {lindex $candidates $candidate}]

set worst 0.0
foreach point $samples {
  set best Inf
  foreach anchor $anchors {
    set best [expr {min($best, hypot([lindex $point 0] - [lindex $anchor 0], [lindex $point 1] - [lindex $anchor 1]))}]
  }
  set worst [expr {max($worst, $best)}]
}
puts [format "spare_cells.tcl: %d groups for %d row samples, every sample within %.1f um of a group centre" \
  [llength $anchors] [llength $samples] $worst]

# Occupied stretches of each row: fixed cells and hard blockages
proc row_key {row} {
  return "[lindex $row 1]:[lindex $row 0]"
}
set occupied [dict create]
proc occupy {box} {
  global row_list occupied
  foreach row $row_list {
    lassign $row x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    dict lappend occupied [row_key $row] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    occupy [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    occupy [$blockage getBBox]
  }
}

# Find the free site nearest x in a row for a cell of a width, or nothing
proc free_site {row x width} {
  global occupied
  lassign $row x0 y0 x1 y1 orient handle
  set site [[$handle getSite] getWidth]
  set taken {}
  if {[dict exists $occupied [row_key $row]]} {
    set taken [dict get $occupied [row_key $row]]
  }
  set start [expr {$x0 + round(double($x - $x0) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set free 1
      foreach stretch $taken {
        if {$candidate < [lindex $stretch 1] && $candidate + $width > [lindex $stretch 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return {}
}

# Return the net of a clock port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "spare_cells.tcl: no clock port $name"
  }
  return [$bterm getNet]
}

# Place each group's cells around its anchor, nearest rows first, and wire
# them: tie every input low, clock the flops, leave the outputs open
set groups 0
set placed 0
foreach anchor [lsort -real -index 0 [lsort -real -index 1 $anchors]] {
  lassign $anchor anchor_x anchor_y
  set group [format "g%02d" $groups]
  incr groups
  set anchor_x [expr {round($anchor_x * $dbu)}]
  set anchor_y [expr {round($anchor_y * $dbu)}]
  set cells $spare_group_cells
  if {[info exists spare_register_clock] && $anchor_y < [$core yMin] + $spare_register_strip * $dbu} {
    lappend cells {*}$spare_register_flop
  }
  set cells [linsert $cells 0 tie $spare_tie_cell]
  set rows {}
  foreach row $row_list {
    lassign $row x0 y0 x1 y1
    if {$anchor_x < $x0 - 20 * $dbu || $anchor_x > $x1 + 20 * $dbu} {
      continue
    }
    lappend rows [list [expr {abs(($y0 + $y1) / 2 - $anchor_y)}] $row]
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  $tie_net setSigType SIGNAL
  foreach {name master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells.tcl: no master $master_name"
    }
    set width [$master getWidth]
    set site_x {}
    foreach row [lrange $rows 0 5] {
      set site_x [free_site $row [expr {$anchor_x - $width / 2}] $width]
      if {$site_x ne ""} {
        break
      }
    }
    if {$site_x eq ""} {
      error "spare_cells.tcl: no room for spare_${group}_$name near [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]"
    }
    set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
    $inst setOrient [lindex $row 4]
    $inst setLocation $site_x [lindex $row 1]
    $inst setPlacementStatus LOCKED
    dict lappend occupied [row_key $row] [list $site_x [expr {$site_x + $width}]]
    incr placed

    # Tie the inputs, clock the flops
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      } elseif {$name eq "tie" && $pin eq $spare_tie_pin} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {$pin eq $spare_flop_clock_pin} {
        set clock [expr {$name eq "dff_reg" ? $spare_register_clock : $clock_port}]
        $iterm connect [port_net $clock]
      } else {
        $iterm connect $tie_net
      }
    }
  }
}
puts "spare_cells.tcl: $placed spare cells in $groups groups"

# Keep every repair off the gates and their ties; the flops stay free for the
# tree builder, which refuses a dont-touch sink
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
