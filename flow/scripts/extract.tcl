# Parasitics of the routed database, in a session of its own because
# extraction drops the router's patches from the database in memory

source flow/scripts/setup.tcl
read_db $build/6_2_route.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_2_route.spef
