foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $views/bfc.lef

set ::clock_tree_built 1
source constraints/bfc_func.sdc
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef
write_sdc -no_timestamp $views/bfc.sdc
