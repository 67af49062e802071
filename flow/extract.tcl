# Parasitics of a routed lugano_mig database

# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own that never writes the database.
set corners ss
source flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
if {![file exists $build_dir/$stage.spef] || [file size $build_dir/$stage.spef] == 0} {
    error "extract: $build_dir/$stage.spef is missing or empty"
}
