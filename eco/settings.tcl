# Engine ECO settings

source [file dirname [info script]]/../flow/engine/settings.tcl

# Paths from the Makefile
set frozen_dir $::env(FROZEN_ENGINE)
set eco_build $::env(ECO_ENGINE_BUILD)

# Changed cone, the final correction into the product registers of both
# multipliers
set eco_multipliers {u_even.u_mul u_odd.u_mul}
set product_bits 32
set eco_prefix(u_even.u_mul) eco_even
set eco_prefix(u_odd.u_mul) eco_odd

# Placement
# New cells start where the gates they connect to stand, and are legalized
# with every other cell locked.
set spread_rounds 20

# Repair
# Hold is repaired to 5 ps, the margin that flat timing of the tile takes from
# a block. The frozen layout holds 10 ps, so only the new cone's paths can fall
# under it.
set eco_hold_margin 5

# Return a multiplier's product registers, in bit order
proc product_registers {block multiplier} {
  global product_bits
  set registers {}
  for {set bit 0} {$bit < $product_bits} {incr bit} {
    set inst [$block findInst "$multiplier.product\[$bit\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      error "no product register $bit in $multiplier"
    }
    lappend registers $inst
  }
  return $registers
}

# Return the pin that drives a net, or nothing for a port or an open net
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers, clock gates and RAMs end a cone
proc leaf_master {master} {
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

# Return a net's pins as sorted instance and pin names, with each instance's
# place, so that a change of pins or places shows as a change of the list
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  lsort $pins
}

# Record the signature of every signal net
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# Destroy the wires of every net whose pins changed since the signatures,
# and return how many
proc destroy_changed_wires {block before} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
