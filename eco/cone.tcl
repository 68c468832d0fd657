# Engine ECO cone

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Read the resynthesized netlist
read_lefs
read_libraries
read_verilog $eco_build/1_synth/$top.v
link_design $top
set block [ord::get_db_block]

# Walk back from the product registers' D pins to registers and ports. Every
# multiplier gets its own copy of the gates that both cones share, so that
# each copy can stand beside its own multiplier.
set out [open $eco_build/2_cone/cone.tcl w]
foreach multiplier $eco_multipliers {
  set cells {}
  set leaves {}
  set ends {}
  set seen [dict create]
  set nets {}
  foreach register [product_registers $block $multiplier] {
    set net [[$register findITerm D] getNet]
    lappend ends [list [$register getName] D [$net getName]]
    lappend nets $net
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} {
        error "cone.tcl: net [$net getName] has no driver"
      }
      dict set leaves [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[leaf_master [$inst getMaster]]} {
      dict set leaves [$net getName] [list [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
      if {[$iterm isInputSignal]} {
        lappend nets $pin_net
      }
    }
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
  }
  puts $out [list set eco_cells($multiplier) $cells]
  puts $out [list set eco_leaves($multiplier) $leaves]
  puts $out [list set eco_ends($multiplier) $ends]
  puts "cone.tcl: $multiplier: [llength $cells] cells from [dict size $leaves] register and port nets into [llength $ends] product registers"
}
close $out
