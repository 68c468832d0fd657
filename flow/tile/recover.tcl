# Tile power recovery

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../power_recovery.tcl
