# Flat timing of the tile with its four engines

set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
file mkdir $out
set_thread_count $::env(THREADS)

# Refuse to start without every input
set inputs [list $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TILE_NETLIST) $sdc]
foreach corner {SS FF} {
  lappend inputs $::env(FLAT_ENGINE_SPEF_$corner) $::env(FLAT_TILE_SPEF_$corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "flat_timing.tcl: no file $path"
  }
}
puts "flat_timing.tcl: mode $mode, $parasitics parasitics, $::env(FLAT_CLOCKS) clocks"

# Read the slow and fast corners, cells and RAMs, but no engine view
define_corners ss ff
foreach corner {ss ff} lib_list [list $::env(SLOW_CELL_LIBS) $::env(FAST_CELL_LIBS)] {
  foreach lib $lib_list {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(FLAT_RAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Link the tile with the engine's own netlist in place of its abstract
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design bru_tile
puts "flat_timing.tcl: linked bru_tile with [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the engines' below their instances
proc read_parasitics {} {
  global engines
  foreach corner {ss ff} name {SS FF} {
    read_spef -corner $corner $::env(FLAT_TILE_SPEF_$name)
    foreach engine $engines {
      read_spef -corner $corner -path $engine $::env(FLAT_ENGINE_SPEF_$name)
    }
  }
}

# Read the parasitics on both sides of the constraints, because the port
# budgets count from the tree's mean arrival, which needs them, and a load set
# after them is timed wrongly until they are read again.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_parasitics
read_sdc $sdc

# The tile's constraints derate its own RAMs. The engines' RAMs have typical
# views alone as well, so they take the same 10% here.
set engine_rams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $engine_rams
set_timing_derate -late 1.10 -cell_delay $engine_rams
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Every loaded net must carry parasitics. A driver with no load needs none,
# and neither does a tie cell, whose net holds a constant.
report_parasitic_annotation -report_unannotated > $out/unannotated_$mode.rpt
set report [open $out/unannotated_$mode.rpt]
set unannotated {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
close $report
puts "flat_timing.tcl: [llength $unannotated] loaded nets without parasitics, see $out/unannotated_$mode.rpt"

# Every register must be clocked, and every endpoint constrained
check_setup -verbose -no_clock -unconstrained_endpoints > $out/setup_$mode.rpt
set report [open $out/setup_$mode.rpt]
set gaps [regexp -all -line {^Warning: There (are|is) \d+ .*} [read $report]]
close $report
if {$gaps} {
  puts "flat_timing.tcl: FAIL unclocked or unconstrained pins, see $out/setup_$mode.rpt"
}

# Worst setup at the slow corner and worst hold at the fast one
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $out/setup_ss_$mode.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $out/hold_ff_$mode.rpt
set setup [sta::worst_slack -max -scene ss]
set hold [sta::worst_slack -min -scene ff]
puts "FIGURE flat_setup_slack_${mode}_ss_ps $setup"
puts "FIGURE flat_hold_slack_${mode}_ff_ps $hold"
puts "flat_timing.tcl: worst setup at ss $setup ps, worst hold at ff $hold ps"
puts "flat_timing.tcl: paths in $out/setup_ss_$mode.rpt and $out/hold_ff_$mode.rpt"

# Worst setup at ss and hold at ff from each key input
set key_ports [get_ports -quiet $::env(FLAT_KEY_PORTS)]
set key_inputs {}
foreach port $key_ports {
  if {[get_property $port direction] eq "input"} {
    lappend key_inputs $port
  }
}
puts "flat_timing.tcl: [llength $key_inputs] key input ports match $::env(FLAT_KEY_PORTS)"
set key_misses 0
set key_untimed {}
set key_worst [dict create setup {} hold {}]
foreach port $key_inputs {
  set name [get_full_name $port]
  foreach check {setup hold} delay {max min} corner {ss ff} {
    set ends [find_timing_paths -from $port -path_delay $delay -scenes $corner -sort_by_slack]
    if {![llength $ends]} {
      lappend key_untimed "$check $name"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend key_untimed "$check $name"
      continue
    }
    set worst [dict get $key_worst $check]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      dict set key_worst $check [list $slack $name [get_full_name [get_property $end endpoint]] $port]
    }
  }
}
if {![llength $key_inputs]} {
  puts "flat_timing.tcl: FAIL no key input port matches $::env(FLAT_KEY_PORTS)"
  incr key_misses
}
if {[llength $key_untimed]} {
  puts "flat_timing.tcl: FAIL [llength $key_untimed] key input checks without a timed path, such as\
    [lrange $key_untimed 0 2]"
  incr key_misses
}

# Report the worst key input paths of both checks
set key_report $out/key_inputs_$mode.rpt
close [open $key_report w]
foreach check {setup hold} delay {max min} corner {ss ff} {
  set worst [dict get $key_worst $check]
  if {$worst eq ""} {
    continue
  }
  lassign $worst slack name endpoint port
  puts "FIGURE flat_key_${check}_slack_${mode}_${corner}_ps $slack"
  puts "flat_timing.tcl: worst key input $check at $corner $slack ps, $name to $endpoint"
  if {$slack < 0} {
    puts "flat_timing.tcl: FAIL key input $check slack $slack at $name in mode $mode"
    incr key_misses
  }
  report_checks -from $port -path_delay $delay -scenes $corner -digits 1 -fields {fanout cap slew} \
    >> $key_report
}
puts "flat_timing.tcl: key input paths in $key_report"

set misses [expr {$gaps + $key_misses}]
if {[llength $unannotated]} {
  puts "flat_timing.tcl: FAIL loaded nets without parasitics, such as [lrange $unannotated 0 2]"
  incr misses
}
foreach {check slack} [list setup $setup hold $hold] {
  # A slack this large means that no path was timed
  if {![string is double -strict $slack] || $slack < 0 || $slack > 1e6} {
    puts "flat_timing.tcl: FAIL $check slack $slack in mode $mode"
    incr misses
  }
}
if {$misses} {
  error "flat_timing.tcl: $misses misses in mode $mode with $parasitics parasitics"
}
puts "flat_timing.tcl: PASS mode $mode with $parasitics parasitics"
