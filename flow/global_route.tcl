source [file dirname [info script]]/timing_figures.tcl

report_clock_figures "global route"
report_slack "global route"
