# Engine ECO edit

source [file dirname [info script]]/settings.tcl
set out $eco_build/3_edit
file mkdir $out
set_thread_count $::env(THREADS)

# Read the frozen final database and the resynthesized cone
read_libraries
read_db $frozen_dir/$top.odb
read_constraints
source $eco_build/2_cone/cone.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set before [net_signatures $block]

# Take the fillers out, so that the new cells find free sites
remove_fillers

# Return the layout's net for a net of the new cone, making one inside it
proc cone_net {name} {
  global net_map prefix block
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block "${prefix}$name"]
    if {$net eq "NULL"} {
      error "edit.tcl: net ${prefix}$name exists already"
    }
    dict set net_map $name $net
  }
  dict get $net_map $name
}

set new_insts {}
set removed_names {}
set removed_total 0
set added_total 0
foreach multiplier $eco_multipliers {
  set prefix $eco_prefix($multiplier)
  set registers [product_registers $block $multiplier]

  # Find the old cone behind the product registers
  set cone [dict create]
  set nets {}
  foreach register $registers {
    lappend nets [[$register findITerm D] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[leaf_master [$inst getMaster]] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  # Keep the old gates that also feed logic outside the cone
  set removed $cone
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $removed {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_name [[$load getInst] getName]
          set into_product [expr {[$load getInst] in $registers && [[$load getMTerm] getName] eq "D"}]
          if {$load ne $output && !$into_product && ![dict exists $removed $load_name]} {
            dict unset removed $name
            set changed 1
            break
          }
        }
        if {![dict exists $removed $name]} {
          break
        }
      }
    }
  }
  puts "edit.tcl: $multiplier: old cone of [dict size $cone] cells, [dict size $removed] of them feed only the product registers"

  # Find the old cone's middle, where the new cells start
  set sum_x 0.0
  set sum_y 0.0
  dict for {name inst} $removed {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {round($sum_x / max(1, [dict size $removed]))}]
  set middle_y [expr {round($sum_y / max(1, [dict size $removed]))}]

  # Remove the old gates and the nets that only they used
  foreach register $registers {
    [$register findITerm D] disconnect
  }
  set old_nets [dict create]
  dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set old_nets [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
  lappend removed_names {*}[dict keys $removed]
  dict for {name flag} $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  incr removed_total [dict size $removed]

  # Map the new cone's register and port nets onto the layout's
  set net_map [dict create]
  foreach {name leaf} $eco_leaves($multiplier) {
    lassign $leaf inst_name pin
    if {$inst_name eq "port"} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "edit.tcl: no register $inst_name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      error "edit.tcl: $inst_name/$pin is on no net in the layout"
    }
    dict set net_map $name $net
  }

  # Make the new gates and wire them
  foreach cell $eco_cells($multiplier) {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}$name"]
    if {$inst eq "NULL"} {
      error "edit.tcl: cannot make ${prefix}$name ($master)"
    }
    foreach {pin net_name} $pins {
      [$inst findITerm $pin] connect [cone_net $net_name]
    }
    $inst setLocation $middle_x $middle_y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
  foreach end $eco_ends($multiplier) {
    lassign $end register_name pin net_name
    [[$block findInst $register_name] findITerm $pin] connect [cone_net $net_name]
  }
  incr added_total [llength $eco_cells($multiplier)]
  puts "edit.tcl: $multiplier: [llength $eco_cells($multiplier)] new cells from ($middle_x, $middle_y)"
}
global_connect

# Spread the new cells, each to the mean place of the other cells on its nets,
# while the old cells stand still
for {set round 0} {$round < $spread_rounds} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# Legalize the new cells alone. Every other placed cell is locked for it and
# freed again after, so that no frozen cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# Drop the wires of every net whose pins changed
set rerouted [destroy_changed_wires $block $before]
puts "edit.tcl: $removed_total cells removed, $added_total added, wires of $rerouted nets dropped"

# Write the frozen comparison's exceptions: the product registers, whose
# logic changes, and the old gates that are gone
set except {}
foreach multiplier $eco_multipliers {
  lappend except "\"$multiplier.product*\""
}
foreach name [lsort $removed_names] {
  lappend except "\"$name\""
}
set toml [open $out/frozen.toml w]
puts $toml "# Written by eco/edit.tcl: the product registers and the removed gates of the old cone"
puts $toml "\[frozen\]"
puts $toml "except = \[[join $except {, }]\]"
close $toml

set figures [open $out/edit.figures w]
puts $figures "cells_removed $removed_total"
puts $figures "cells_added $added_total"
puts $figures "nets_changed $rerouted"
close $figures
write_db $out/$top.odb
write_def $out/$top.def
