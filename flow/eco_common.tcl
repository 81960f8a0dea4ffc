# mdm_top functional ECO, shared steps

source $::env(MDM_ROOT)/flow/backend_common.tcl

proc eco_routing_setup {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
    foreach {layer adjustment} $::env(GRT_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Note the place, type and orientation of every instance.
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $snapshot
}

# Legalize the cells that the ECO added or resized while every start cell
# stays where it is: start cells are locked around the detailed placement.
proc eco_legalize {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} {
            puts "ERROR: start cell $name moved from [lindex [dict get $start $name] 0] to [$inst getLocation]"
            exit 1
        }
    }
}

# Nets on every new, resized or moved cell, by name.
proc eco_touched_nets {start} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]
            && [dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Route the touched nets again, repair antennas and fill the rows.
proc eco_route {stage touched} {
    global build
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt

    # route and repair antennas on the rerouted nets
    set_thread_count $::env(ROUTE_THREADS)
    set route_args [list -output_drc $build/reports/$stage.drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
                        -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
        if {![check_antennas -report_file $build/reports/$stage.antennas_$round.rpt]} {
            break
        }
        repair_antennas $::env(ANTENNA_DIODE)
        check_placement -verbose
        global_connect
        detailed_route {*}$route_args
    }
    set_thread_count $::env(NUM_CORES)

    # fill and check
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {[check_antennas -report_file $build/reports/$stage.antennas.rpt]} {
        puts "ERROR: antenna violations left, see $build/reports/$stage.antennas.rpt"
        exit 1
    }
    if {![design_is_routed]} {
        puts "ERROR: nets left unrouted"
        exit 1
    }
}

# Count what changed against the start database.
proc eco_summary {start} {
    set block [ord::get_db_block]
    set now [dict create]
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            continue
        }
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        lassign [dict get $start $name] location master orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed 0
    dict for {name entry} $start {
        if {![dict exists $now $name] && [lindex $entry 1] ni $::env(FILL_CELLS)} {
            incr removed
        }
    }
    puts "ECO: against the start, $added cells added, $removed removed, $resized resized, $moved moved"
}
