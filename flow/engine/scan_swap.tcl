# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

# Map each plain flop master to its scan twin
foreach {plain scan} $scan_map {
  set twin($plain) [$db findMaster $scan]
  if {$twin($plain) eq "NULL"} {
    error "scan_swap.tcl: no master $scan"
  }
}

# Refuse flops that have no twin, so that none is left out of the chains
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin($master)] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  error "scan_swap.tcl: flop [$inst getName] ($master) has no scan twin"
}

# Make each twin, move the nets over, and give it the flop's name. The scan
# flops have more pins than the plain ones, so the database refuses to swap
# the master in place (ODB-0045). SE joins scan_en here; SI stays open until
# the chains are stitched after the first placement.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin($master) "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped for scan flops"
