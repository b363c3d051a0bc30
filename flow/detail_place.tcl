global_connect

set ::placement_stage detailed
source [file dirname [info script]]/report_place.tcl
