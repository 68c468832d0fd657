# Shift timing of every scan link with scan enable free
#
# Sign-off's shift mode holds scan_en at 1, and a clock gate whose test enable
# is held at 1 passes no edge in the timer, so the links behind the engines'
# and the tile's clock gates are not timed there, and in mission mode the scan
# input is not the functional path (design review, finding 14). This script
# reads the extracted layout of one level, or of both levels flat, at the slow
# and the fast corner, with the shift constraints less their case analysis on
# scan_en, and fails if a scan flop has no clock, if a scan input has no hold
# check at the fast corner or no setup check at the slow one, or if a link
# misses either.
#
# SCAN_LEVEL      engine, tile or flat
# SCAN_SDC        the level's shift constraints; the line that holds scan_en is
#                 left out here
# SCAN_OUT        report folder
# SCAN_ENGINE_NETLIST, SCAN_TILE_NETLIST      final netlists (per the level)
# SCAN_ENGINE_SPEF_SS/FF, SCAN_TILE_SPEF_SS/FF extracted parasitics
# SCAN_ENGINE_LIB_SS/FF                       the engine's timing views (tile)
# SCAN_RAM_LIBS, SLOW_CELL_LIBS, FAST_CELL_LIBS
#
# The slack of a pin is the worst over both corners loaded here; there is no
# generated or divided clock at either level, so the corners' latencies don't
# mix.

set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
file mkdir $out
set_thread_count $::env(THREADS)

# Inputs by level; a missing file fails the check
set inputs [list $::env(SCAN_SDC)]
switch -- $level {
  engine {
    set top bru_engine
    set netlists [list $::env(SCAN_ENGINE_NETLIST)]
    set spef_names {ENGINE}
  }
  tile {
    set top bru_tile
    set netlists [list $::env(SCAN_TILE_NETLIST)]
    set spef_names {TILE}
    lappend inputs $::env(SCAN_ENGINE_LIB_SS) $::env(SCAN_ENGINE_LIB_FF)
  }
  flat {
    set top bru_tile
    set netlists [list $::env(SCAN_ENGINE_NETLIST) $::env(SCAN_TILE_NETLIST)]
    set spef_names {TILE ENGINE}
  }
  default {
    error "scan_links.tcl: unknown level $level"
  }
}
lappend inputs {*}$netlists
foreach name $spef_names {
  foreach corner {SS FF} {
    lappend inputs $::env(SCAN_${name}_SPEF_$corner)
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    error "scan_links.tcl: no file $path"
  }
}

# The shift constraints without their case analysis on scan_en
set sdc_in [open $::env(SCAN_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set held [regexp -all -line {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$} $sdc_text]
if {$held != 1} {
  error "scan_links.tcl: expected one line holding scan_en at 1 in $::env(SCAN_SDC), found $held"
}
regsub -all -line {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$} $sdc_text \
  "# scan_en left free by scan_links.tcl" sdc_text

# The check's own tests add a bad input that must fail (SCAN_TEST): clock
# gates that pass no edge, as a timer treats a gate whose test enable is held
# at 1, or 100 ps more hold uncertainty, which no link meets
if {[info exists ::env(SCAN_TEST)] && $::env(SCAN_TEST) ne ""} {
  switch -- $::env(SCAN_TEST) {
    gates {
      append sdc_text "\nset_disable_timing \[get_cells -hierarchical -filter \"ref_name =~ ICG*\"\]\n"
    }
    hold {
      append sdc_text "\nset_clock_uncertainty -hold 100 \[all_clocks\]\n"
    }
    default {
      error "scan_links.tcl: unknown test $::env(SCAN_TEST)"
    }
  }
  puts "scan_links.tcl: test run with the bad input '$::env(SCAN_TEST)', which must fail"
}
set sdc $out/shift_free_$level.sdc
set sdc_out [open $sdc w]
puts $sdc_out $sdc_text
close $sdc_out
puts "scan_links.tcl: level $level, constraints $sdc"

# Cells, RAMs and, at the tile alone, the engine's views, one set a corner
define_corners ss ff
foreach corner {ss ff} name {SS FF} lib_list [list $::env(SLOW_CELL_LIBS) $::env(FAST_CELL_LIBS)] {
  foreach lib [concat $lib_list $::env(SCAN_RAM_LIBS)] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "tile"} {
    read_liberty -corner $corner $::env(SCAN_ENGINE_LIB_$name)
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

proc read_parasitics {} {
  global level engines
  foreach corner {ss ff} name {SS FF} {
    if {$level eq "engine"} {
      read_spef -corner $corner $::env(SCAN_ENGINE_SPEF_$name)
      continue
    }
    read_spef -corner $corner $::env(SCAN_TILE_SPEF_$name)
    if {$level eq "flat"} {
      foreach engine $engines {
        read_spef -corner $corner -path $engine $::env(SCAN_ENGINE_SPEF_$name)
      }
    }
  }
}

# Parasitics on both sides of the constraints, as in the flat timing check,
# since the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_parasitics
read_sdc $sdc
if {$level eq "flat"} {
  set engine_rams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $engine_rams
  set_timing_derate -late 1.10 -cell_delay $engine_rams
}
set_propagated_clock [all_clocks]
read_parasitics

# Every scan flop: its clock, and the checks at its scan input
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $flops] == 0} {
  error "scan_links.tcl: no scan flop in $top"
}
set report [open $out/scan_links_$level.rpt w]
set unclocked 0
set unchecked_hold 0
set unchecked_setup 0
set worst_hold 1e30
set worst_hold_pin ""
set worst_setup 1e30
set worst_setup_pin ""
foreach flop $flops {
  set name [get_full_name $flop]
  set clock_pin [get_pins $name/CLK]
  if {[llength [get_property $clock_pin clocks]] == 0} {
    puts $report "no clock: $name/CLK"
    incr unclocked
  }
  set si [get_pins $name/SI]
  set hold [get_property $si slack_min]
  set setup [get_property $si slack_max]
  if {![string is double -strict $hold] || $hold > 1e6} {
    puts $report "no hold check: $name/SI"
    incr unchecked_hold
  } elseif {$hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_pin $name/SI
  }
  if {![string is double -strict $setup] || $setup > 1e6} {
    puts $report "no setup check: $name/SI"
    incr unchecked_setup
  } elseif {$setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_pin $name/SI
  }
}
close $report

# The worst links in full, hold at the fast corner and setup at the slow one
if {$worst_hold_pin ne ""} {
  report_checks -path_delay min -scenes ff -to [get_pins $worst_hold_pin] -digits 1 \
    > $out/worst_hold_$level.rpt
}
if {$worst_setup_pin ne ""} {
  report_checks -path_delay max -scenes ss -to [get_pins $worst_setup_pin] -digits 1 \
    > $out/worst_setup_$level.rpt
}
set count [llength $flops]
puts "FIGURE scan_links_${level}_flops $count"
puts "FIGURE scan_links_${level}_hold_ps $worst_hold"
puts "FIGURE scan_links_${level}_setup_ps $worst_setup"
puts [format "scan_links.tcl: %d scan flops; %d without a clock, %d scan inputs without a hold check, %d without a setup check" \
  $count $unclocked $unchecked_hold $unchecked_setup]
puts "scan_links.tcl: worst hold $worst_hold ps at $worst_hold_pin, worst setup $worst_setup ps at $worst_setup_pin"
puts "scan_links.tcl: list in $out/scan_links_$level.rpt"

set misses [expr {$unclocked + $unchecked_hold + $unchecked_setup}]
if {$worst_hold < 0} {
  puts "scan_links.tcl: FAIL hold $worst_hold ps at $worst_hold_pin"
  incr misses
}
if {$worst_setup < 0} {
  puts "scan_links.tcl: FAIL setup $worst_setup ps at $worst_setup_pin"
  incr misses
}
if {$misses} {
  error "scan_links.tcl: $misses misses at level $level"
}
puts "scan_links.tcl: PASS level $level"
