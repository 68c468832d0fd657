# Port registers of the tile

set tile_out $::env(PORT_REGISTERS_TILE_OUT)
set views $::env(PORT_REGISTERS_ENGINE_VIEWS)
set sdc $::env(PORT_REGISTERS_SDC)
set out $::env(PORT_REGISTERS_OUT)
set clock clk
set start_time [clock seconds]
file mkdir $out
set_thread_count $::env(THREADS)

# Refuse to start without every input
set netlist $tile_out/layout/final.v
set inputs [list $netlist $sdc $views/bru_engine_ss.lib $views/bru_engine_ff.lib]
foreach name {SS FF} {
  lappend inputs $tile_out/parasitics/$name.spef
}
foreach path $inputs {
  if {![file readable $path]} {
    error "port_registers.tcl: no file $path"
  }
}
puts "port_registers.tcl: tile $netlist, engine views $views, constraints $sdc"

# Read cells, RAMs and the engine's view of each corner. Note that the
# constraints pick the port delays' reference register over every corner
# loaded, so slacks here can differ from those of a session of one corner.
define_corners ss ff
foreach corner {ss ff} lib_list [list $::env(SLOW_CELL_LIBS) $::env(FAST_CELL_LIBS)] {
  foreach lib [concat $lib_list $::env(PORT_REGISTERS_RAM_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $views/bru_engine_$corner.lib
}
read_verilog $netlist
link_design bru_tile

proc read_parasitics {} {
  global tile_out
  foreach corner {ss ff} name {SS FF} {
    read_spef -corner $corner $tile_out/parasitics/$name.spef
  }
}

# Read the parasitics on both sides of the constraints, as the flat timing
# check does, because the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Return the arrival of the clock's rising edge at a pin, midway between early
# and late, which is how the constraints' mean arrival counts each register
proc clock_arrival {pin corner} {
  global clock
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "port_registers.tcl: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Check that the clock rises at 0 at its port, as the arrivals count from there
foreach source [get_property [get_clocks $clock] sources] {
  foreach corner {ss ff} {
    set at [clock_arrival $source $corner]
    if {abs($at) > 0.001} {
      error "port_registers.tcl: $clock rises at $at ps at [get_full_name $source] at $corner, not at 0"
    }
  }
}

# Take the mean arrival at the tile's registers from the constraints' helper
foreach corner {ss ff} {
  set mean($corner) [mean_clock_arrival $clock $corner]
  if {![string is double -strict $mean($corner)] || $mean($corner) <= 0} {
    error "port_registers.tcl: mean arrival of $clock at $corner is '$mean($corner)'; the clock has no tree"
  }
  puts [format "port_registers.tcl: mean arrival of %s at the tile's registers: %s %.2f ps" \
    $clock $corner $mean($corner)]
}

# Map every register to its clock pin
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Return a path end's slack, or fail if the path has no timing
proc timed_slack {end what} {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "port_registers.tcl: no timing on $what"
  }
  return $slack
}

# Return the register that a pin belongs to, or "" for a port or any other cell
proc register_of {pin} {
  global clock_pins
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return ""
  }
  set name [get_full_name $cells]
  if {![dict exists $clock_pins $name]} {
    return ""
  }
  return $name
}

# Count the cells between the ends of a path, the buffers among them (a
# buffer by function, a BUF or HB master, or an instance named *hold*), and
# those named *hold*
proc path_cells {end} {
  set cells {}
  set points [get_property $end points]
  foreach point [lrange $points 1 end-1] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell]} {
      lappend cells [get_full_name $cell]
    }
  }
  set cells [lsort -unique $cells]
  set buffers 0
  set hold 0
  foreach name $cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[string match -nocase *hold* $name]} {
      incr hold
      incr buffers
    } elseif {[regexp {^(BUF|HB)} $master] || [string match -nocase *hold* $master]
      || [get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
      incr buffers
    }
  }
  list [llength $cells] $buffers $hold
}

# Find the paths from or to an interface's ports at one corner, the worst to
# each endpoint for inputs and every path for outputs, and fail if the search
# was cut off
set path_limit 100000
set output_path_limit 1000
proc port_paths {direction ports delay corner} {
  global path_limit output_path_limit
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -scenes $corner -unconstrained \
      -group_path_count $path_limit -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -scenes $corner -unconstrained \
      -group_path_count $path_limit -endpoint_path_count $output_path_limit -unique_paths_to_endpoint]
    set counts {}
    foreach end $ends {
      dict incr counts [get_full_name [get_property $end endpoint]]
    }
    dict for {port count} $counts {
      if {$count >= $output_path_limit} {
        error "port_registers.tcl: $count paths to $port at $corner, the search's limit"
      }
    }
  }
  if {[llength $ends] >= $path_limit} {
    error "port_registers.tcl: [llength $ends] paths at $corner, the search's limit"
  }
  return $ends
}

# Collect each interface's port registers with their paths: setup at ss, hold at ff
set interfaces {key_in key_out ct_in ct_out res_in res_out}
set records {}
foreach interface $interfaces {
  lassign [split $interface _] prefix direction
  set ports {}
  foreach port [get_ports $prefix*] {
    if {[get_property $port direction] eq [expr {$direction eq "in" ? "input" : "output"}]} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "port_registers.tcl: no $direction ports $prefix*"
  }

  # Find the flops behind the ports over every delay arc, whatever the
  # constraints make of the paths: met at their D pin from an input, or
  # starting a path to an output
  set cone {}
  set others {}
  if {$direction eq "in"} {
    set ends [get_fanout -from $ports -flat -endpoints_only -trace_arcs all]
  } else {
    set ends [get_fanin -to $ports -flat -startpoints_only -trace_arcs all]
  }
  foreach pin $ends {
    set flop [register_of $pin]
    if {$flop ne "" && [llength [get_pins -quiet $flop/D]]
      && ($direction eq "out" || [get_full_name $pin] eq "$flop/D")} {
      dict set cone $flop 1
    } else {
      dict set others [get_full_name $pin] 1
    }
  }
  if {![dict size $cone]} {
    error "port_registers.tcl: $interface: no register reached from or reaching the ports $prefix*"
  }

  # Time every register of the cone, and fail on one that has no path
  foreach delay {max min} corner {ss ff} check {setup hold} {
    set found {}
    foreach end [port_paths $direction $ports $delay $corner] {
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      if {$direction eq "in"} {
        set flop [register_of $stop]
        set port [get_full_name $start]
        set met [expr {$flop ne "" && [get_full_name $stop] eq "$flop/D"}]
      } else {
        set flop [register_of $start]
        set port [get_full_name $stop]
        set met [expr {$flop ne "" && [llength [get_pins -quiet $flop/D]]}]
      }
      if {!$met} {
        continue
      }
      if {![dict exists $cone $flop]} {
        error "port_registers.tcl: $interface: $check path [get_full_name $start] to [get_full_name $stop] is outside the registers found by their arcs"
      }
      set slack [timed_slack $end "$check path [get_full_name $start] to [get_full_name $stop] at $corner"]
      dict lappend found $flop [list $slack $port $end]
    }
    set untimed [lmap flop [dict keys $cone] {
      if {[dict exists $found $flop]} continue
      set flop
    }]
    if {[llength $untimed]} {
      error "port_registers.tcl: $interface: no $check path at $corner for [llength $untimed] of\
        [dict size $cone] registers, such as [lrange $untimed 0 2]"
    }
    set registers($interface,$check) $found
  }
  set flops [lsort [dict keys $cone]]
  puts "port_registers.tcl: $interface: [llength $flops] registers on [llength $ports] ports"
  if {[dict size $others]} {
    puts "port_registers.tcl: $interface: [dict size $others] other ends, such as [lrange [dict keys $others] 0 2]"
  }

  # Take per register the worst path of each check, the buffers on its setup
  # path for inputs, and its clock arrival at each corner
  foreach flop $flops {
    set record [dict create interface $interface register $flop]
    set ports_seen {}
    foreach check {setup hold} {
      set paths [lsort -real -index 0 [dict get $registers($interface,$check) $flop]]
      lassign [lindex $paths 0] slack port end
      dict set record $check $slack
      foreach path $paths {
        lappend ports_seen [lindex $path 1]
      }
      if {$check eq "setup" && $direction eq "in"} {
        lassign [path_cells $end] cells buffers hold
        dict set record cells $cells
        dict set record buffers $buffers
        dict set record hold_named $hold
      }
    }
    dict set record ports [join [lsort -unique -dictionary $ports_seen] ,]
    set pin [dict get $clock_pins $flop]
    foreach corner {ss ff} {
      set arrival [clock_arrival $pin $corner]
      dict set record arrival_$corner $arrival
      dict set record offset_$corner [expr {$arrival - $mean($corner)}]
    }
    lappend records $record
  }
}

# Write one line per register and interface
set report_path $out/port_registers.tsv
set report [open $report_path w]
puts $report [join {interface register ports clk_ss_ps ss_less_mean_ps clk_ff_ps ff_less_mean_ps \
  cells buffers hold_named setup_ss_ps hold_ff_ps} \t]
foreach record $records {
  set line [list [dict get $record interface] [dict get $record register] [dict get $record ports]]
  foreach key {arrival_ss offset_ss arrival_ff offset_ff} {
    lappend line [format %.2f [dict get $record $key]]
  }
  foreach key {cells buffers hold_named} {
    lappend line [expr {[dict exists $record $key] ? [dict get $record $key] : "-"}]
  }
  lappend line [format %.2f [dict get $record setup]] [format %.2f [dict get $record hold]]
  puts $report [join $line \t]
}
close $report
puts "port_registers.tcl: [llength $records] lines in $report_path"

# Summarize each interface
proc stats {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach interface $interfaces {
  set group [lmap record $records {
    if {[dict get $record interface] ne $interface} continue
    set record
  }]
  set line [format "%s: %d registers" [string map {_ " "} $interface] [llength $group]]
  foreach corner {ss ff} {
    lassign [stats [lmap record $group {dict get $record offset_$corner}]] low high average
    append line [format ", %s arrival less mean %.2f to %.2f ps (mean %.2f)" $corner $low $high $average]
  }
  if {[string match *_in $interface]} {
    set total [tcl::mathop::+ {*}[lmap record $group {dict get $record buffers}]]
    set hold [tcl::mathop::+ {*}[lmap record $group {dict get $record hold_named}]]
    append line [format ", %d buffers (%d named hold)" $total $hold]
  }
  set setup [tcl::mathfunc::min {*}[lmap record $group {dict get $record setup}]]
  set hold [tcl::mathfunc::min {*}[lmap record $group {dict get $record hold}]]
  append line [format ", worst setup at ss %.2f ps, worst hold at ff %.2f ps" $setup $hold]
  puts "port_registers.tcl: $line"
}
puts "port_registers.tcl: done in [expr {[clock seconds] - $start_time}] s"
