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

# Set the wire values and the constraints that every stage times against
proc read_constraints {} {
  global platform_dir flow_sdc dont_use
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}
