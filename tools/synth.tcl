# Synthesis with gatesyn, engine or tile
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR
# LEVEL is engine or tile. tools.mk sets the environment below.

set level [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out

# Levels
switch -- $level {
  engine {
    set top bru_engine
    set rams {fakeregfile_128x64 fakeram_256x128}
    set boxes {}
  }
  tile {
    set top bru_tile
    set rams {fakeram7_256x32 fakeram7_256x256}
    set boxes {bru_engine}
  }
  default {
    error "synth.tcl: level must be engine or tile, not '$level'"
  }
}

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT and LVT only, standard cells first for the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach ram $rams {
  read_liberty $::env(SYNTH_RAM_LIB_DIR)/$ram.lib
}
if {[info exists ::env(SYNTH_BOX_LIBS)]} {
  foreach lib $::env(SYNTH_BOX_LIBS) {
    read_liberty $lib
  }
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}
foreach ram $rams {
  read_lef $::env(SYNTH_RAM_LEF_DIR)/$ram.lef
}

# Bar cells without a scan twin, scan flops and the small drives
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's register-by-register comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the RAM models stay out, the RAMs are library cells. A
# hardened block is a library cell too once it has a view, else a black box.
if {![info exists ::env(SYNTH_BOX_LIBS)]} {
  foreach box $boxes {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design

# Keep the clock gates that the RTL instantiates, enabled or not
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth.tcl: $level: [llength $gates] instantiated clock gates kept"

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
