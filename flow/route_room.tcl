# mdm_top detailed routing, release 3.3

# Release 3.3 routes as flow/route.tcl does, except where antenna repair puts
# diodes on a clock leaf that already drives the fanout limit. Its clk_core
# tree is full at every level above the SRAM clock pins, and the small gate
# area of a macro clock pin can draw five diodes or more, so no leaf with the
# same cells to the root can take the flops that they displace.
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

# Give a macro clock pin that diodes took over the limit a leaf of its own:
# a copy of its leaf buffer at the pin, hung from the nearest net one level
# up in the same tree that has room, which takes the pin and the diodes.
proc macro_leaf {net limit diode_master} {
    set block [ord::get_db_block]
    set macro_pin ""
    set diodes {}
    foreach iterm [loads_of $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set macro_pin $iterm
        } elseif {[$master getName] eq $diode_master} {
            lappend diodes $iterm
        }
    }
    if {$macro_pin eq ""} {
        return {}
    }
    set driver_inst [[driver_of $net] getInst]
    set path [tree_path $driver_inst]
    lassign [$macro_pin getAvgXY] found pin_x pin_y

    # find the nearest net one level up with room
    set best ""
    foreach parent [$block getNets] {
        if {[$parent getSigType] ne "CLOCK" || [llength [loads_of $parent]] >= $limit} {
            continue
        }
        set parent_driver [driver_of $parent]
        if {$parent_driver eq ""} {
            continue
        }
        set parent_path [tree_path [$parent_driver getInst]]
        if {[llength $parent_path] != [llength $path] - 1 || [lindex $parent_path end] ne [lindex $path end]} {
            continue
        }
        lassign [[$parent_driver getInst] getLocation] x y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $parent]
        }
    }
    if {$best eq ""} {
        puts "ERROR: no net one level above [$net getName] has room for a leaf of [[$macro_pin getInst] getName]"
        exit 1
    }
    set parent [lindex $best 1]

    # build the leaf at the pin and move the pin and its diodes to it
    set name "[$driver_inst getName]_macro"
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "[$net getName]_macro"]
    $leaf setSigType CLOCK
    [input_of_inst $copy] connect $parent
    [driver_of_inst $copy] connect $leaf
    foreach iterm [concat [list $macro_pin] $diodes] {
        $iterm disconnect
        $iterm connect $leaf
    }
    puts [format "built %s on %s for %s with %d diodes, fed from %s" $name [$leaf getName] \
              [[$macro_pin getInst] getName] [llength $diodes] [$parent getName]]
    return [list $net $leaf $parent]
}

# Bring every clock net that diodes took over the limit back to it: a macro
# pin's leaf gives the pin a leaf of its own, any other leaf moves flops to
# the nearest leaf with room. Then drop the wires of the changed nets.
proc make_room {} {
    set limit $::env(CTS_CLUSTER_SIZE)
    set nets [over_limit_clock_nets $limit $::env(ANTENNA_DIODE)]
    if {[llength $nets] == 0} {
        return
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    global_route -start_incremental
    set changed {}
    foreach net $nets {
        set built [macro_leaf $net $limit $::env(ANTENNA_DIODE)]
        if {[llength $built]} {
            lappend changed {*}$built
            continue
        }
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
            lappend changed $net $leaf
        }
    }
    # legalize the new leaves, and route every net of a cell that moves for
    # them again
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend changed $net
            }
        }
    }
    foreach net [lsort -unique $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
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
