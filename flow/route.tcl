# mdm_top detailed routing

source $::env(MDM_ROOT)/flow/backend_common.tcl

read_db $build/9_grt.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
set_thread_count $::env(ROUTE_THREADS)

# route
# TopMetal1 and above are left to the grid and the chip. The router takes its
# layers from set_routing_layers, as global routing does, since its own layer
# options now stop it (DRT-0509).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set route_args [list -output_drc $build/reports/10_route.drc.rpt -output_maze $build/logs/10_route.maze.log \
                    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# repair antennas that routing left
# Each round reroutes only the changed nets. A diode on a clock leaf that
# already drives the fanout limit moves one of its flops here, so that the
# ECO's hold repair later sees that leaf's final wire.
source $::env(MDM_ROOT)/flow/clock_leaves.tcl
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file $build/reports/10_route.antennas_$round.rpt]} {
        break
    }
    repair_antennas $::env(ANTENNA_DIODE)
    make_room_for_diodes
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/10_route.antennas.rpt

# check and report
if {![design_is_routed]} {
    puts "ERROR: nets left unrouted"
    exit 1
}
report_design_area
write_stage 10_route
