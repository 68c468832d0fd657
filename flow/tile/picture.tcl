# Tile layout picture

source [file dirname [info script]]/settings.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# Leave out the supply nets, which would hide the cells under them; the
# README's picture is drawn coarser (PICTURE_RESOLUTION, um a pixel)
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
puts "picture.tcl: written $::env(PICTURE_OUT)"
