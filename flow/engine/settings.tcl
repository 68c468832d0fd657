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
# The core holds the synthesized cells and the RAMs at 54%. Its height is fixed
# by the tile: two engines and an 11 um channel stand in the tile's 225 um
# (five bump pitches), so each engine die is at most 107 um high.
set utilization 0.54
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

# Set the wire values and the constraints that every stage times against
proc read_constraints {} {
  global platform_dir flow_sdc dont_use
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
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
