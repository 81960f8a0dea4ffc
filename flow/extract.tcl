# mdm_top parasitic extraction of a routed stage

source $::env(MDM_ROOT)/flow/backend_common.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints

# extract in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so a session that extracts never routes or writes the database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
file rename -force $build/$stage.spef.tmp $build/$stage.spef
puts "wrote $build/$stage.spef"

# report both corners on the extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
}
set_propagated_clock [all_clocks]
report_corners $stage
