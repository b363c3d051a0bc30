foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# the parasitics go first so that the port budgets count from the routed clock arrival; the
# port loads, set after them, change no clock pin
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source constraints/bfc_$mode.sdc
write_sdc -no_timestamp $views/bfc_${mode}_block.sdc
