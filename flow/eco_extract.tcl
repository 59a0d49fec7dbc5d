# Parasitics of the routed database for the ECO stage. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own and the database is not written here.
read_db $::env(BUILD_DIR)/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/8_route.spef
file delete $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "extraction gave no parasitics for 8_route.odb"
}
