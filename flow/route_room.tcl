# mdm_top detailed routing, release 3.3

# Release 3.3 routes as flow/route.tcl does, except where antenna repair puts
# a diode on a clock leaf that already drives the fanout limit and no leaf
# with the same cells to the root has room. Its clk_core tree is full at
# every level above the SRAM clock pins, whose small gate area draws the
# diodes, so such a leaf then gives its flop to the nearest leaf of the same
# tree and depth that has room, whatever the sizes of the cells between.
source $::env(MDM_ROOT)/flow/backend_common.tcl
source $::env(MDM_ROOT)/flow/clock_leaves.tcl

read_db $build/9_grt.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
set_thread_count $::env(ROUTE_THREADS)

# route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set route_args [list -output_drc $build/reports/10_route.drc.rpt -output_maze $build/logs/10_route.maze.log \
                    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Find the nearest flop of the net and leaf with room, first among the
# leaves with the same cells to the root, then among those of the same tree
# and depth.
proc nearest_leaf {net limit diode_master} {
    set block [ord::get_db_block]
    set path [tree_path [[driver_of $net] getInst]]
    foreach same_cells {1 0} {
        set best ""
        foreach leaf [$block getNets] {
            if {$leaf eq $net || [$leaf getSigType] ne "CLOCK" || [llength [loads_of $leaf]] >= $limit} {
                continue
            }
            set leaf_driver [driver_of $leaf]
            if {$leaf_driver eq ""} {
                continue
            }
            set leaf_path [tree_path [$leaf_driver getInst]]
            if {$same_cells && $leaf_path ne $path} {
                continue
            }
            if {[llength $leaf_path] != [llength $path] || [lindex $leaf_path end] ne [lindex $path end]} {
                continue
            }
            lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
            foreach sink [loads_of $net] {
                set master [[$sink getInst] getMaster]
                if {[$master getName] eq $diode_master || [$master isBlock]} {
                    continue
                }
                lassign [[$sink getInst] getLocation] sink_x sink_y
                set distance [expr {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $sink $leaf]
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}

# move flops off every clock net that diodes took over the limit, until it
# is back at the limit, and drop the wires of the nets that they left and
# joined
proc make_room {} {
    set limit $::env(CTS_CLUSTER_SIZE)
    set nets [over_limit_clock_nets $limit $::env(ANTENNA_DIODE)]
    if {[llength $nets] == 0} {
        return
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    global_route -start_incremental
    foreach net $nets {
        while {[llength [loads_of $net]] > $limit} {
            set best [nearest_leaf $net $limit $::env(ANTENNA_DIODE)]
            if {$best eq ""} {
                puts "ERROR: no leaf of the tree and depth of [$net getName] has room for a flop"
                exit 1
            }
            lassign $best distance sink leaf
            $sink disconnect
            $sink connect $leaf
            puts [format "moved %s from %s to %s, %.1f um from its new driver, to make room for a diode" \
                      [[$sink getInst] getName] [$net getName] [$leaf getName] [expr {double($distance) / $dbu}]]
            foreach changed [list $net $leaf] {
                set wire [$changed getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    global_route -end_incremental
}

# repair antennas that routing left
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file $build/reports/10_route.antennas_$round.rpt]} {
        break
    }
    repair_antennas $::env(ANTENNA_DIODE)
    make_room
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/10_route.antennas.rpt
if {[llength [over_limit_clock_nets $::env(CTS_CLUSTER_SIZE) $::env(ANTENNA_DIODE)]] != 0} {
    puts "ERROR: clock nets over the fanout limit remain"
    exit 1
}

# check and report
if {![design_is_routed]} {
    puts "ERROR: nets left unrouted"
    exit 1
}
report_design_area
write_stage 10_route
