# mdm_top clock nets over the fanout limit after global routing

# Antenna repair in global routing can put a diode on a clock net that
# already drives the Liberty's fanout limit. When that net is a trunk of a
# gated tree, no other net of the tree at its depth has room, so the route
# stage cannot move a sink away. Such a net gets a copy of its driver, fed
# from the same net, and the copy takes the half of the sinks farther from
# the diode, so every sink keeps its depth and cells to the root.
source $::env(MDM_ROOT)/flow/backend_common.tcl
source $::env(MDM_ROOT)/flow/clock_leaves.tcl

read_db $build/9_grt.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
set nets [over_limit_clock_nets $limit $::env(ANTENNA_DIODE)]
puts "clock_fanout: [llength $nets] clock nets over the fanout limit of $limit with a diode"

# leave the database as it is when no net is over
if {[llength $nets] == 0} {
    exit 0
}

global_route -start_incremental
set changed {}
foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
        puts "ERROR: clock net [$net getName] has no driver"
        exit 1
    }
    set driver_inst [$driver getInst]
    set input [input_of_inst $driver_inst]
    set parent [$input getNet]
    if {[llength [loads_of $parent]] >= $limit} {
        puts "ERROR: the net [$parent getName] that feeds [$net getName] has no room for a copy of its driver"
        exit 1
    }

    # order the sinks by their distance from the diode
    set diode_x 0
    set diode_y 0
    set sinks {}
    foreach iterm [loads_of $net] {
        lassign [[$iterm getInst] getLocation] x y
        if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
            set diode_x $x
            set diode_y $y
        } else {
            lappend sinks [list $iterm $x $y]
        }
    }
    set ordered {}
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend ordered [list [expr {abs($x - $diode_x) + abs($y - $diode_y)}] $iterm]
    }
    set ordered [lsort -real -decreasing -index 0 $ordered]

    # copy the driver next to it and feed it from the same net
    set name "[$driver_inst getName]_fanout"
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    lassign [$driver_inst getLocation] x y
    $copy setLocation $x $y
    $copy setOrient [$driver_inst getOrient]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_fanout"]
    $copy_net setSigType CLOCK
    [input_of_inst $copy] connect $parent
    [driver_of_inst $copy] connect $copy_net

    # move the farther half of the sinks to the copy
    set count [expr {[llength $ordered] / 2}]
    foreach entry [lrange $ordered 0 [expr {$count - 1}]] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "clock_fanout: %s now drives %d loads and its copy %s drives %d" [$net getName] \
              [llength [loads_of $net]] $name [llength [loads_of $copy_net]]]
    lappend changed $net $parent $copy_net
}

# place the copies and route the changed nets again
detailed_placement
check_placement -verbose
global_connect
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength [over_limit_clock_nets $limit $::env(ANTENNA_DIODE)]] != 0} {
    puts "ERROR: clock nets over the fanout limit remain"
    exit 1
}
check_antennas -report_file $build/reports/9_grt.clock_fanout.antennas.rpt
write_stage 9_grt
