# Parasitics of a placed level, estimated from its placement

set def $::env(ESTIMATE_DEF)
set spef $::env(ESTIMATE_SPEF)
set_thread_count $::env(THREADS)

# Read the technology, the cells, the macros and both corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ESTIMATE_MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach corner {ss ff} lib_list [list $::env(SLOW_CELL_LIBS) $::env(FAST_CELL_LIBS)] {
  foreach lib [concat $lib_list $::env(ESTIMATE_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_def $def

# Estimate with the platform's wire values, one file a corner
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $spef
puts "estimate_parasitics.tcl: estimated [file tail $def] into [file rootname $spef]_ss.spef and _ff.spef"
