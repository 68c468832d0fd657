# Metal-only change: connections

source [file dirname [info script]]/../../flow/tile/settings.tcl
set start_dir $::env(METAL_START)
set out $::env(METAL_TILE_BUILD)/2_edit
file mkdir $out
set_thread_count $::env(THREADS)

# Read the ECO'd tile's final database and the chosen connections
read_db $start_dir/$top.odb
source $::env(METAL_TILE_BUILD)/1_fix/fix.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Make the new nets
foreach name $metal_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "edit.tcl: net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# Drop the wires of the nets that lose a pin; they are routed again
foreach name $metal_rerouted_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edit.tcl: no net $name"
  }
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Rewire the spare cells and the changed register, spare cells only
foreach connection $metal_connections {
  lassign $connection cell pin name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "edit.tcl: no cell $cell"
  }
  if {![string match spare_* $cell] && $pin ne "D"} {
    error "edit.tcl: $cell/$pin is neither a spare cell's pin nor the changed register's D"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set net [$block findNet $name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "edit.tcl: no pin $cell/$pin or net $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  puts "edit.tcl: $cell/$pin on $name"
}

# Refuse any change to the cells themselves
if {[llength [$block getInsts]] != $cells_before} {
  error "edit.tcl: the cell count changed"
}

write_db $out/$top.odb
write_def $out/$top.def
