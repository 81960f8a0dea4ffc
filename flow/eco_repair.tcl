# mdm_top functional ECO: timing repair on the patched database

source $::env(MDM_ROOT)/flow/eco_common.tcl

read_db $build/11_fill.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
eco_routing_setup

# read the wires extracted from the patched database
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/11_fill.$corner.spef
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the repair: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair with the fill taken out
# Every cell of the patched database stays in place, sizing keeps each
# cell's footprint and no buffer is taken out, so only new buffers need
# room. Margins are the flow's.
set start [eco_snapshot]
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -match_cell_footprint -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -slew_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) \
    -match_cell_footprint -skip_buffer_removal -verbose
eco_legalize $start

set touched [eco_touched_nets $start]
if {[dict size $touched] > 0} {
    eco_route 12_eco $touched
} else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "ECO: timing needed no repair"
}
eco_summary $start
report_design_area
write_stage 12_final
