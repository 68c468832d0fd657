# Tile flow settings

# Paths from the Makefile
set platform_dir $::env(PLATFORM_DIR)
set ram_lib_dir $::env(RAM_LIB_DIR)
set build_dir $::env(TILE_BUILD)
set engine_views $::env(ENGINE_VIEW_DIR)
set flow_sdc $::env(TILE_FLOW_SDC)

# Design
set top bru_tile
set engine bru_engine
set ram_masters {fakeram7_256x32 fakeram7_256x256}
set site asap7sc7p5t

# Libraries: slow corner for setup, fast corner for hold, RVT and LVT cells, and
# the engine's timing view of each corner
set corners {ss ff}
set corner_libs(ss) $::env(SLOW_CELL_LIBS)
set corner_libs(ff) $::env(FAST_CELL_LIBS)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set dont_use $::env(DONT_USE)

# Floorplan
# The die is a whole number of 45 um bump pitches each way, so that every tile of
# the accelerator sees the same bumps. Its height holds two engines and the
# channel between them, its width two engines and a spine that holds the four
# key RAMs with two pin channels of at least 30 um.
set bump_pitch 45.0
set engine_channel 11.0
set engine_channel_max 12.0
set key_channel_min 30.0

# The die is at least twice as wide as it is high, less this many bump
# pitches, because the bumps are laid out for a 2:1 tile
set aspect_floor_pitches 0

# The register port and the clock entries stand in a strip under the
# accumulator RAMs, which must hold rows with taps
set register_strip 20.0

# Blocks and channels
# A halo of 2 um keeps rows off every block, so that the RAM and engine pin
# edges stay reachable. A channel beside a block narrower than 14 um gets a soft
# blockage and loses its short rows, because such rows get no taps. Where an
# engine's pin group reaches past the end of a RAM row, the row leaves a
# routing gap beside the engine.
set macro_halo 2.0
set narrow_channel 14.0
set engine_escape 6.48

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_margin 2.0
# The 1.1 GHz tile keeps the pins of its first release, because the pin
# placer moves them with any change of the netlist. A grade copies every
# signal pin from the layout whose place it takes, or places them afresh in
# the order that they take along each edge of another.
set pins_from [file join [file dirname [info script]] pins_release_1.1.def]
set pin_order_from ""

# Power grid
# M5 and M6 feed the spine's rails, M7 lands on the engines' M6 pins, and M8
# and M9 carry power alone. The VDD and VSS bumps each stand on the 45 um
# pitch, VSS half a pitch from VDD in both directions, with 16 um pads on M9;
# three M9 straps run under each pad.
set rail_width 0.018
set strap_m5 {0.12 2.16}
set strap_m6 {0.288 4.32}
set strap_m7 {0.544 5.4}
set strap_m8 {1.6 11.25}
set strap_m9 1.6
set pad_size 16.0
set straps_per_pad 3
set strap_ram {0.12 2.7}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_voltage 0.70

# Routing layers: only M7 crosses an engine
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
# The engines' chains are wired in the netlist. The top's own flops form chains
# 16 to 18 on clk and chain 19 on clk_reg; the kit's scan flops have only QN,
# so every link inverts.
set scan_chains {clk {16 17 18} clk_reg {19}}
set scan_band 10.0
set scan_sync_stages {stage1 stage2}
set scan_link_buffer BUFx2_ASAP7_75t_R
# A build may end each engine chain with a segment of the top's core clock
# flops, so that all core clock chains hold the same number within one; the
# engine's chains hold this many flops each
set scan_engine_segments 0
set scan_engine_chain_length 772
set scan_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set placement_density 0.55
set placement_seed 1
# Output ports whose register a build moves beside the pin after the timing
# driven placement, before the cells are legalized; none for the 1.1 GHz product
set registers_beside_pins {}

# Spare cells
# As in the engine, within about 25 um of every cell. Groups in the register
# strip also hold a flop on the register port's clock.
set spare_radius 24.0
set spare_register_clock clk_reg
set spare_register_strip $register_strip

# Clock tree
# Both trees are built from RVT buffers, with the skew bounded as in the engine.
# The clock wires are estimated with M5's values, because the platform's clock
# value has nearly three times M5's resistance.
set clock_port clk
set register_clock_port clk_reg
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_max_skew 25

# Cell that drives each cluster of sinks; none named leaves the choice to the
# tree builder
set clock_leaf_buffer ""
# A grade may move each clock gate to the middle of the registers it clocks
set clock_gates_to_sinks 0
# A build may delay the register tree at its root toward a mean clock arrival
# at SS on the placement's wires, in ps, with buffers of this cell
set clock_tree_aim ""
set clock_tree_delay_buffer BUFx4_ASAP7_75t_R

# Engine clock trunk
# The engines' clock pins are fed by a trunk of their own from the clock port,
# up the spine and out to the pins at the tile centre. Each pin is clocked
# ahead of the registers of its port on the top by the engine's own insertion
# delay, as its routed timing views give it, so that the registers on both
# sides of every engine port see the same edge.
# The trunk takes LVT buffers, because with RVT its 250 um of wire reach the
# pins over 30 ps after their aim.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_branch_buffer BUFx12f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_R

# RAM clocks
# Each RAM is clocked up to 25 ps ahead of the registers' mean at the fast
# corner, as in the engine, because its inputs need 50 ps of hold.
set ram_clock_buffer BUFx12f_ASAP7_75t_R
set ram_tap_buffer BUFx6f_ASAP7_75t_R
set ram_clock_lead 25

# Repair
# Hold is repaired 5 ps past the constraints' uncertainty, because the engine
# ports are timed here by the engine's views and flat timing of the engines'
# own netlists reads a few ps worse.
set hold_margin 5
# The hold repair on the global routes pads only the ends that miss the
# margin, where a build asks for it; otherwise it also keeps hold in hand at
# ends that meet it
set route_hold_missed_only 0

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

# Repair after routing
# The key inputs' buffers and capture registers take the low threshold and
# are padded for hold again on the extracted routes, and the padding is then
# trimmed back to 8 ps of hold at FF. Padded on the global routes alone, as
# the repairs before this stage leave them, they missed setup at SS by 18 ps
# at sign-off.
set post_route_repair 1
set post_route_hold_margin 5
set key_input_low_vt 1
# A build may take back, on the extracted routes, the hold buffers of each
# key input that its hold slack at FF can spare beyond this many ps
set key_input_hold_trim 8
# The sessions after routing read the extracted parasitics before the
# constraints where a build asks for it, so that the port budgets count from
# the register nearest the mean clock arrival of the extracted tree, as
# sign-off takes it. Read first, the constraints take that register from the
# clock arrivals without parasitics: on the area build's routed tile the key
# inputs then read +7.7 ps of hold at FF, against -10.0 ps with the
# parasitics read first and -11.1 ps at sign-off. The other builds read the
# constraints first, as they were signed off.
set parasitics_before_constraints 0
# Buffer that the last stage puts after an input port that a repair joined
# to logic
set port_buffer_cell BUFx4f_ASAP7_75t_R

# Cells that setup repair alone may choose: freed while repair_timing -setup
# runs and barred again after it, so that synthesis, the tree, design repair
# and hold repair never place them. None unless a speed grade names some.
set repair_only_cells {}

# Routing
# Global routing keeps a quarter of each layer's tracks in hand for the
# detailed router. Signals route on M2 to M7, and M7 alone crosses the
# engines, whose abstracts block M1 to M6.
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M7
set route_threads $::env(ROUTE_THREADS)
set ram_pin_cut_layer V4
set ram_pin_keepout_inside 0.1
set ram_pin_keepout_outside 0.048
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Read the libraries of both corners, standard cells first for the units
proc read_libraries {} {
  global corners corner_libs ram_lib_dir ram_masters engine_views engine
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach ram $ram_masters {
      read_liberty -corner $corner $ram_lib_dir/$ram.lib
    }
    read_liberty -corner $corner $engine_views/${engine}_$corner.lib
  }
}

# Read the technology, the cells, the RAM abstracts and the engine's abstract
proc read_lefs {} {
  global tech_lef cell_lefs platform_dir ram_masters engine_views engine
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach ram $ram_masters {
    read_lef $platform_dir/lef/$ram.lef
  }
  read_lef $engine_views/$engine.lef
}

# Read a routed stage's parasitics and the constraints, in the order that
# the build's setting names
proc read_routed_timing {spef} {
  global parasitics_before_constraints
  if {$parasitics_before_constraints} {
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
  } else {
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
  }
}

# Set the wire values and the constraints that every stage times against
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

# Return the mean of a pin's early and late rising clock arrival at a corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "settings.tcl: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Read the engine's insertion delay at each corner from its timing view: the
# registers' mean that the view was written with, at an ideal edge, and the
# table of the view's latest clock tree path, by the edge at the clock pin
proc read_engine_insertion {} {
  global corners engine_views engine engine_latency tree_slews tree_delays
  set path {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  set table {lu_table_template\(%s\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}
  foreach corner $corners {
    set file [open $engine_views/${engine}_$corner.figures]
    set found [regexp {clock_mean_arrival_ps ([-0-9.]+)} [read $file] -> engine_latency($corner)]
    close $file
    set file [open $engine_views/${engine}_$corner.lib]
    set text [read $file]
    close $file
    if {!$found || ![regexp $path $text -> template values] || ![regexp [format $table $template] $text -> index]} {
      error "settings.tcl: no clock mean arrival or clock tree path in the $corner view of $engine"
    }
    set tree_slews($corner) [split $index ,]
    set tree_delays($corner) [split $values ,]
  }
}

# Return the engine's insertion at a clock pin: the registers' mean at an
# ideal edge, plus what the latest path gains at the pin's edge
proc engine_insertion {pin corner} {
  global engine_latency tree_slews tree_delays
  set slew [get_property [get_pins $pin] slew_max]
  set index $tree_slews($corner)
  set values $tree_delays($corner)
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$engine_latency($corner) + $y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0) - [lindex $values 0]}
}

# Return the mean clock arrival at the registers of an engine's port on the
# top, from the registers' arrivals at one corner; the port module carries the
# engine's number
proc port_register_mean {name sinks} {
  regexp {(\d+)$} $name -> index
  set arrivals {}
  dict for {pin arrival} $sinks {
    if {[string match "u_engine_port$index.*" [get_full_name $pin]]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "settings.tcl: no registers in the port of $name"
  }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
}

# Write the clock latency and skew of both clocks at each corner, and for each
# engine the arrival at its registers, as its view gives it, against the
# registers of its port on the top
proc report_clock_tree {file} {
  global corners clock_port register_clock_port engine ram_masters
  read_engine_insertion
  set report [open $file w]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock_port $corner]
    foreach clock [list $clock_port $register_clock_port] {
      set arrivals {}
      dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] $corner] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $ram_masters} {
          lappend arrivals $arrival
        }
      }
      puts $report [format "%s: %s at the registers: mean %.1f ps, %.1f to %.1f ps over %d registers" $corner \
        $clock [mean_clock_arrival $clock $corner] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    set sinks [dict get [::clock_arrival::sinks $clock_port] $corner]
    foreach inst [get_cells -filter "ref_name == $engine"] {
      set name [get_full_name $inst]
      lassign [port_register_mean $name $sinks] outside count
      set pin_arrival [clock_arrival $name/clk $corner]
      set inside [expr {$pin_arrival + [engine_insertion $name/clk $corner]}]
      puts $report [format "%s: %s/clk %.1f ps, its registers %.1f ps, the %d registers of its port %.1f ps (%+.1f)" \
        $corner $name $pin_arrival $inside $count $outside [expr {$inside - $outside}]]
    }
    foreach command [list "report_clock_latency -scenes $corner -digits 1" \
        "report_clock_skew -scenes $corner -digits 1" "report_clock_skew -hold -scenes $corner -digits 1"] {
      with_output_to_variable text $command
      puts $report $text
    }
  }
  close $report
}

# Write a stage's timing reports and figures: cells without blocks, taps and
# fillers, utilization, and setup and hold at both corners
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
# values above (make TILE_GRADE_SETTINGS=FILE)
if {[info exists ::env(TILE_GRADE_SETTINGS)] && $::env(TILE_GRADE_SETTINGS) ne ""} {
  source $::env(TILE_GRADE_SETTINGS)
}
