# Constraints of one mode as the final timing run reads them

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 6 $::env(SDC_OUT)
