estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![string match TAP* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "$::placement_stage placement: $cells cells without taps"
report_design_area

set report $::env(REPORTS_DIR)/$::placement_stage\_place_paths.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "$::placement_stage placement: worst paths at the slow corner in $report"
