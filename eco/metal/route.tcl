# Metal-only change: routing of the changed nets

source [file dirname [info script]]/../../flow/tile/settings.tcl
source [file dirname [info script]]/settings.tcl
set out $::env(METAL_TILE_BUILD)/3_route
file mkdir $out
set_thread_count $::env(THREADS)

# Read the held layout: every unchanged net is a special net here, so the
# router keeps its wires and routes only the changed nets around them
read_lefs
read_def $out/held.def
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
puts "route.tcl: [llength [$block getNets]] nets, $routed of them to route"

# Route on the fix's layers alone
set_routing_layers -signal $metal_fix_layers
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $metal_fix_layers -] 0] \
  -top_routing_layer [lindex [split $metal_fix_layers -] 1] -verbose 1

# Count the router's markers. Most lie between held wires, which stand here
# without their pins; the splice judges those that touch a changed net.
if {![file exists $out/drc.rpt]} {
  error "route.tcl: the router wrote no violation report"
}
set drc [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route.tcl: $violations router markers in the held layout"
write_def $out/routed.def
