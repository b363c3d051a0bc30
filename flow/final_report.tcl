source [file dirname [info script]]/timing_figures.tcl

# the stock report annotates one corner only
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_clock_figures "detailed route"
report_slack "detailed route"
check_antennas
