# Engine flow settings

# Paths from the Makefile
set platform_dir $::env(PLATFORM_DIR)
set ram_lib_dir $::env(RAM_LIB_DIR)
set build_dir $::env(ENGINE_BUILD)
set flow_sdc $::env(ENGINE_FLOW_SDC)

# Design
set top bru_engine
set rams {fakeregfile_128x64 fakeram_256x128}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Libraries: slow corner for setup, fast corner for hold, RVT and LVT cells
set corners {ss ff}
set corner_libs(ss) $::env(SLOW_CELL_LIBS)
set corner_libs(ff) $::env(FAST_CELL_LIBS)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set dont_use $::env(DONT_USE)

# Floorplan
# The core held the frozen RTL's synthesized cells and the RAMs at 54%, which
# gave 2,153 sites (116.262 um), and the outline is frozen with the RTL: a
# later netlist keeps the width and reports its own starting utilization. The
# height is fixed by the tile: two engines and an 11 um channel stand in the
# tile's 225 um (five bump pitches), so each engine die is at most 107 um high.
set core_sites 2153
set die_height_max 107.0
set core_margin 0.54

# Macros
# A RAM's halo keeps rows 2.16 um off its edges, so that its M4 pins stay
# reachable. A channel that holds rows beside a RAM is at least 14 um of rows
# wide, because shorter rows there get no taps; the gap between two RAM backs
# holds no rows at all.
set macro_halo 2.16
set channel_rows 14.04
set back_gap 2.16

# RAM arrangement: released keeps two bank columns with pins east, each with
# its own read channel; shared_bank_channel turns the second column to face
# the first across one channel and stands it bank_east_gap from the east edge
set ram_arrangement released
set twiddle_channel_rows $channel_rows
set bank_east_gap 0.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Every port sits on the east edge, within the south end that faces the tile
# centre. The pins stay on M4, whose tracks (0.048 um) fit the die height, so
# that they stay on track in the mirrored copies as well. 270 pins two tracks
# apart need 26 um; the group takes 40 um.
set pin_edge right
set pin_group_start 2.0
set pin_group_length 40.0
set pin_layers {M4}

# A layout whose signal pins this engine copies, moved with the east edge;
# none places them afresh
set pins_from ""

# Power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layer M6

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_chains 4
set scan_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set placement_density 0.60

# Spare cells
# Groups are placed until every row, sampled every 2.16 um, lies within 23 um
# of a group centre, which keeps each cell within about 25 um of a group.
set spare_radius 24.0

# Clock tree
# The tree is built from RVT buffers. Its skew is bounded, because the tree
# builder otherwise spends skew on setup.
set clock_port clk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_max_skew 25

# Cell that drives each cluster of sinks; none named leaves the choice to the
# tree builder
set clock_leaf_buffer ""

# RAM clocks
# Each RAM is clocked up to 25 ps ahead of the registers' mean at the fast
# corner, as far as the tree's root allows, because its inputs need 50 ps of
# hold and its outputs have time to spare.
set ram_clock_buffer BUFx12f_ASAP7_75t_R
set ram_tap_buffer BUFx6f_ASAP7_75t_R
set ram_clock_lead 25

# Repair
# Hold is repaired 10 ps past the constraints' 8 ps of uncertainty, because
# hold inside the block reads 4 to 6 ps worse in flat timing of the tile.
set hold_margin 10

# Power recovery on the routed database, for a low-power build alone: setup
# slack above the margin goes to smaller cells of the same threshold voltage
set power_recovery 0
set power_recovery_setup_margin 15
# Cells that the recovery alone may choose, barred everywhere else
set power_recovery_cells {}
# A build may hold the cells between the ports and their registers
set power_recovery_keep_ports 0
# A build may bound the output slew of a downsized cell at SS, in ps
set power_recovery_slew_limit ""

# A dump of the block's ports in a power test, by which placement and repair
# price power, and the block's scope in it; none for the 1.1 GHz product
set power_test_vcd ""
set power_test_scope ""

# Area that placement and repair give for one percent of the test's power, in
# percent; none keeps the router's own price of one for one
set power_test_price ""

# Cells that setup repair alone may choose: freed while repair_timing -setup
# runs and barred again after it, so that synthesis, the tree, design repair
# and hold repair never place them. None unless a speed grade names some.
set repair_only_cells {}

# Routing
# Global routing keeps a quarter of each layer's tracks in hand for the
# detailed router. Detailed routing stays on the signal layers, M2 to M6, and
# may take more threads than the other stages.
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M6
set route_threads $::env(ROUTE_THREADS)
set ram_pin_cut_layer V4
set ram_pin_keepout_inside 0.1
set ram_pin_keepout_outside 0.048
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Read the libraries of both corners, standard cells first for the units
proc read_libraries {} {
  global corners corner_libs ram_lib_dir rams
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach ram $rams {
      read_liberty -corner $corner $ram_lib_dir/$ram.lib
    }
  }
}

# Read the technology, the cells and the RAM abstracts
proc read_lefs {} {
  global tech_lef cell_lefs platform_dir rams
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach ram $rams {
    read_lef $platform_dir/lef/$ram.lef
  }
}

# Set the wire values and the constraints that every stage times against.
# Clock wires are estimated with M5's values, the middle of the layers that
# the tree routes on, because the platform's clock value has nearly three
# times M5's resistance.
proc read_constraints {} {
  global platform_dir flow_sdc dont_use clock_wire_layer power_test_vcd power_test_scope power_test_price
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
  if {$power_test_vcd ne ""} {
    {*}$::env(PNR_POWER_TEST) $power_test_vcd -scope $power_test_scope
    if {$power_test_price ne ""} {
      {*}$::env(PNR_POWER_PRICE) $power_test_price
    }
  }
}

# Refuse a supply pin that is on no net or on another supply's net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins off their nets, the first [lindex $open 0]"
  }
  puts "settings.tcl: every supply pin is on its net"
}

# Write the clock latency and skew at each corner
proc report_clock_tree {file} {
  global corners clock_port
  set report [open $file w]
  foreach corner $corners {
    puts $report [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival $clock_port $corner]]
    foreach command [list "report_clock_latency -scenes $corner -digits 1" \
        "report_clock_skew -scenes $corner -digits 1" "report_clock_skew -hold -scenes $corner -digits 1"] {
      with_output_to_variable text $command
      puts $report $text
    }
  }
  close $report
}

# Write a stage's timing reports and figures: cells without taps and fillers,
# utilization, and setup and hold at both corners
proc report_stage_figures {out stage} {
  global corners tap_cell
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $out/setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $out/hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set spare_cells 0
  set slvt_cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      incr spare_cells
    } elseif {![$master isFiller] && [$master getName] ne $tap_cell} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set figures [open $out/$stage.figures w]
  puts $figures "cells $cells"
  puts $figures "spare_cells $spare_cells"
  puts $figures "slvt_cells $slvt_cells"
  puts $figures "cell_area_um2 $cell_area"
  puts $figures "utilization [expr {($cell_area + $macro_area) / $core_area}]"
  foreach corner $corners {
    puts $figures "setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]"
    puts $figures "setup_tns_${corner}_ps [sta::total_negative_slack -max -scene $corner]"
    puts $figures "hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]"
    puts $figures "hold_tns_${corner}_ps [sta::total_negative_slack -min -scene $corner]"
  }
  close $figures
  report_design_area
}

# Setup repair. Cells reserved for it join only in a second pass, which
# changes the cells of the paths that still fail after the first and no
# others.
proc repair_setup {args} {
  global repair_only_cells
  repair_timing -setup {*}$args
  if {[llength $repair_only_cells] == 0 || [sta::worst_slack -max] >= 0} {
    return
  }
  unset_dont_use $repair_only_cells
  repair_timing -setup {*}$args {*}$::env(PNR_FEW_CELLS)
  set_dont_use $repair_only_cells
}

# A speed grade's own settings, read last so that they take the place of the
# values above (make ENGINE_GRADE_SETTINGS=FILE)
if {[info exists ::env(ENGINE_GRADE_SETTINGS)] && $::env(ENGINE_GRADE_SETTINGS) ne ""} {
  source $::env(ENGINE_GRADE_SETTINGS)
}
