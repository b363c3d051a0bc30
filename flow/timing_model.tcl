set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

# the parent drives the clock port with its own tree, so the model leaves out the block's driving cell there
set constraints [open constraints/bfc_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $text {} text
set ::clock_tree_built 1
eval $text

write_timing_model -library_name bfc_$corner -cell_name bfc $::env(VIEWS_DIR)/bfc_$corner.lib
