source [file dirname [info script]]/scan_stitch.tcl

# port and timing buffers of this step need their supply pins
global_connect

set ::placement_stage global
source [file dirname [info script]]/report_place.tcl
