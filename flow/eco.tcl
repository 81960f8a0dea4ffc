# mdm_top timing ECO on the routed database

source $::env(MDM_ROOT)/flow/backend_common.tcl

read_db $build/11_fill.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# read the wires extracted from the routed database
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/11_fill.$corner.spef
}

# find what is left
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# buffer the nets over their capacitance limit
# repair_design times these nets on wire-load estimates here and misses the
# SRAM output pins that the extracted wires put over their limit, so each
# driver over its limit gets a buffer next to it.
proc buffer_overloaded_drivers {buffer_cell} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer_cell -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_cap_$count -net_name eco_cap_net_$count
        puts "ECO: buffered $name ([get_full_name $net])"
        incr count
    }
    return $count
}

# make room for antenna diodes on full clock leaves
source $::env(MDM_ROOT)/flow/clock_leaves.tcl

# note every cell's place and type, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# repair with the fill taken out
# Capacitance and slew get a margin, since the final extraction can differ
# from this one by a few percent.
remove_fillers
global_route -start_incremental
set rebalanced [rebalance_clock_leaves $::env(CTS_CLUSTER_SIZE) $::env(ANTENNA_DIODE)]
set_dont_use $::env(DONT_USE_CELLS)
buffer_overloaded_drivers sg13g2_buf_4
repair_design -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -slew_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
detailed_placement

# find the nets on a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

foreach net $rebalanced {
    dict set touched [$net getName] $net
}

if {[dict size $touched] > 0} {
    # drop their wires and route them again
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/12_eco.congestion.rpt

    # route the changed nets and fill again
    set_thread_count $::env(ROUTE_THREADS)
    set route_args [list -output_drc $build/reports/12_eco.drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$route_args

    # repair antennas on the rerouted nets
    # The first ECO left two nets at ratios of 218 and 220 against 200.
    for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
        if {![check_antennas -report_file $build/reports/12_eco.antennas_$round.rpt]} {
            break
        }
        repair_antennas $::env(ANTENNA_DIODE)
        check_placement -verbose
        global_connect
        detailed_route {*}$route_args
    }
    set_thread_count $::env(NUM_CORES)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_antennas -report_file $build/reports/12_eco.antennas.rpt
    set crowded [over_limit_clock_nets $::env(CTS_CLUSTER_SIZE) $::env(ANTENNA_DIODE)]
    if {[llength $crowded] > 0} {
        puts "ERROR: the ECO's antenna repair took [llength $crowded] clock nets over the fanout limit: [lmap net $crowded {$net getName}]"
        exit 1
    }
    if {![design_is_routed]} {
        puts "ERROR: nets left unrouted"
        exit 1
    }

    report_design_area
    write_stage 12_final
} else {
    file copy -force $build/11_fill.odb $build/12_final.odb
    puts "no cell changed: $build/12_final.odb is $build/11_fill.odb"
}
