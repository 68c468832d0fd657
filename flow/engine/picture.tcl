# Engine layout picture

source [file dirname [info script]]/settings.tcl

# Read the abstracts and the placed DEF
read_lefs
read_def $::env(PICTURE_DEF)

# Drop the power grid from this session alone, because it would cover the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.25 $::env(PICTURE_OUT)
