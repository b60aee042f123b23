# Liberty model of the chip at one corner, mode func

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

puts [format "model %s setup %.6f hold %.6f" $::env(CORNER) [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name partridge $::env(LIBERTY)
