# Balanced scan chains on the core clock
#
# Tile chain 4e + c runs through engine e's chain c, whose scan input stays
# on the tile's port, and then through a segment of the top's flops nearest
# that engine's scan pins, which ends at the chain's scan_out port. Chains
# 16 to 18 hold the rest. Every chain is cut to the same length within one
# flop, counting each synchronizer as a pair whose second stage follows the
# first, so that no chain ends on a first stage.

set segment_clock $clock_port
set own_chains [dict get $scan_chains $segment_clock]
set engine_chains 4

# Engines in name order, whose chain c is tile chain 4e + c
set engine_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine} {
    lappend engine_insts [$inst getName]
  }
}
set engine_insts [lsort -dictionary $engine_insts]

# Group the flops into units: a synchronizer's two stages, or one flop
lassign $scan_sync_stages stage1 stage2
set by_register {}
foreach flop $flops($segment_clock) {
  dict set by_register [regsub {\$.*$} [lindex $flop 2] ""] [lindex $flop 2]
}
set units {}
foreach flop $flops($segment_clock) {
  lassign $flop x y name
  set register [regsub {\$.*$} $name ""]
  if {[string match *.$stage2 $register]
      && [dict exists $by_register [string range $register 0 end-[string length $stage2]]$stage1]} {
    continue
  }
  if {[string match *.$stage1 $register]} {
    set partner [string range $register 0 end-[string length $stage1]]$stage2
    if {![dict exists $by_register $partner]} {
      error "scan_stitch.tcl: no second stage beside $name"
    }
    lappend units [list $x $y 2 [list $name [dict get $by_register $partner]]]
  } else {
    lappend units [list $x $y 1 [list $name]]
  }
}

# Set each chain's length: the longer ones go to the lowest chain numbers
set chain_list {}
for {set chain 0} {$chain < [llength $engine_insts] * $engine_chains} {incr chain} {
  lappend chain_list $chain
}
set chain_list [concat $chain_list $own_chains]
set top_flops [llength $flops($segment_clock)]
set total [expr {[llength $engine_insts] * $engine_chains * $scan_engine_chain_length + $top_flops}]
set shortest [expr {$total / [llength $chain_list]}]
set longer [expr {$total % [llength $chain_list]}]
foreach chain $chain_list {
  set length($chain) [expr {$shortest + ([lsearch -exact $chain_list $chain] < $longer)}]
}
puts "scan_stitch.tcl: $total flops on $segment_clock in [llength $chain_list] chains of $shortest or\
  [expr {$shortest + 1}], $top_flops of them the top's"

# Take from a list the units that fill a count, in list order, passing over
# a pair that would overfill it
proc take_units {units_name count} {
  upvar $units_name units
  set taken {}
  set left {}
  foreach unit $units {
    if {$count > 0 && [lindex $unit 2] <= $count} {
      lappend taken $unit
      incr count -[lindex $unit 2]
    } else {
      lappend left $unit
    }
  }
  if {$count > 0} {
    error "scan_stitch.tcl: $count flops short of a chain's length"
  }
  set units $left
  return $taken
}

# Order units along bands, serpentine in x, and list their flops
proc band_walk {units band_height descending} {
  set walk {}
  foreach unit $units {
    lassign $unit x y size names
    set band [expr {int($y / $band_height)}]
    lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $names]
  }
  set order [lsort -integer -index 0 {*}[expr {$descending ? "-decreasing" : ""}] [lsort -integer -index 1 $walk]]
  return [concat {*}[lmap entry $order {lindex $entry 2}]]
}

# Find each engine's scan outputs, check that the netlist wires them to
# their tile ports, and size its share of segments
foreach inst_name $engine_insts {
  set e [lsearch -exact $engine_insts $inst_name]
  set inst [$block findInst $inst_name]
  set share($e) 0
  set xs 0
  set ys 0
  for {set c 0} {$c < $engine_chains} {incr c} {
    set chain [expr {$engine_chains * $e + $c}]
    set iterm [$inst findITerm "scan_out\[$c\]"]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$iterm eq "NULL" || $port eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] ne [$port getNet]} {
      error "scan_stitch.tcl: $inst_name scan_out\[$c\] is not wired to port scan_out\[$chain\]"
    }
    set box [$iterm getBBox]
    set pin_x($chain) [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y($chain) [expr {([$box yMin] + [$box yMax]) / 2}]
    incr xs $pin_x($chain)
    incr ys $pin_y($chain)
    set segment($chain) [expr {$length($chain) - $scan_engine_chain_length}]
    incr share($e) $segment($chain)
  }
  set engine_x($e) [expr {$xs / $engine_chains}]
  set engine_y($e) [expr {$ys / $engine_chains}]
}

# Give each engine the units nearest its scan pins, nearest first
set distances {}
set index 0
foreach unit $units {
  lassign $unit x y
  foreach e [array names engine_x] {
    lappend distances [list [expr {abs($x - $engine_x($e)) + abs($y - $engine_y($e))}] $index $e]
  }
  incr index
}
set taken {}
foreach e [array names engine_x] {
  set near($e) {}
}
foreach entry [lsort -integer -index 0 $distances] {
  lassign $entry distance index e
  set size [lindex $units $index 2]
  if {[dict exists $taken $index] || $share($e) < $size} {
    continue
  }
  dict set taken $index $e
  lappend near($e) [lindex $units $index]
  incr share($e) -$size
}
set rest {}
set index 0
foreach unit $units {
  if {![dict exists $taken $index]} {
    lappend rest $unit
  }
  incr index
}

# Cut each engine's units into its segments by height, in the order of its
# scan pins, and walk each from the band nearest its pin
foreach e [lsort -integer [array names engine_x]] {
  if {$share($e) != 0} {
    error "scan_stitch.tcl: [lindex $engine_insts $e] short of $share($e) segment flops"
  }
  set by_height [lsort -integer -index 1 $near($e)]
  set chains_by_pin {}
  for {set c 0} {$c < $engine_chains} {incr c} {
    set chain [expr {$engine_chains * $e + $c}]
    lappend chains_by_pin [list $pin_y($chain) $chain]
  }
  foreach entry [lsort -integer -index 0 $chains_by_pin] {
    set chain [lindex $entry 1]
    set pieces [take_units by_height $segment($chain)]
    set middle [expr {[tcl::mathop::+ {*}[lmap unit $pieces {lindex $unit 1}]] / [llength $pieces]}]
    set members($chain) [band_walk $pieces $band_height [expr {$pin_y($chain) > $middle}]]
  }
}

# Cut the rest into columns for the top's own chains
set by_column [lsort -integer -index 0 $rest]
foreach chain $own_chains {
  set members($chain) [band_walk [take_units by_column $length($chain)] $band_height 0]
}

# Stitch the segments behind the engines' chains, then the top's own chains
foreach chain $chain_list {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$chain < [llength $engine_insts] * $engine_chains} {
    set e [expr {$chain / $engine_chains}]
    set c [expr {$chain % $engine_chains}]
    set previous [$scan_out getNet]
    $scan_out disconnect
    $previous rename "[lindex $engine_insts $e]_scan_out_$c"
    set delayed [stitch_chain $chain $members($chain) $previous $scan_link_buffer]
    puts "scan_stitch.tcl: chain $chain on $segment_clock, [lindex $engine_insts $e] chain $c and\
      [llength $members($chain)] top flops, $delayed links between clock gates delayed,\
      from [lindex $members($chain) 0] to [lindex $members($chain) end]"
  } else {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch.tcl: no scan ports for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set delayed [stitch_chain $chain $members($chain) $previous $scan_link_buffer]
    puts "scan_stitch.tcl: chain $chain on $segment_clock, [llength $members($chain)] flops,\
      $delayed links between clock gates delayed, from [lindex $members($chain) 0] to [lindex $members($chain) end]"
  }
}
lappend stitched_clocks $segment_clock
