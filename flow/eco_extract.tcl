# atc extraction of the routed database for the ECO stage
# The extractor rewrites the wires of the database it reads and drops the
# router's patches, so this session writes only the SPEF, never a database.
source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
