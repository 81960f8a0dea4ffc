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
proc write_extracted {name scale} {
    global build platform_dir
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    if {$scale != 1.0} {
        adjust_rc -cc_factor $scale -gndc_factor $scale
    }
    write_spef $build/$name.tmp
    file rename -force $build/$name.tmp $build/$name
    puts "wrote $build/$name, capacitance scaled by $scale"
}

# write the nominal wires and one set for each corner
# The platform has one set of extraction rules. The corners scale its
# capacitance by 1.12 (slow, maximum) and 0.88 (fast, minimum), which is how
# far the kit's maximum and minimum rule sets lie from nominal.
write_extracted $stage.spef 1.0
write_extracted $stage.slow.spef 1.12
write_extracted $stage.fast.spef 0.88

# report both corners on their own wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.$corner.spef
}
set_propagated_clock [all_clocks]
report_corners $stage
