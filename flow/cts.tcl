# mdm_top clock trees

source $::env(MDM_ROOT)/flow/backend_common.tcl

read_db $build/7_dplace.odb
read_corners
read_flow_constraints

# route clock nets on Metal4 and Metal5
# The thick upper layers have a quarter of the resistance of the lower ones,
# which matters on the long nets near the top of each tree. The estimates
# use the same layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set trunk_master $::env(CTS_TRUNK_BUFFER)
set trunk_step $::env(CTS_TRUNK_STEP)

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR: no instance $name"
        exit 1
    }
    return $inst
}

proc port_xy {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Put one buffer in front of the given loads of a net, at x y in um.
proc add_buffer {master name loads x y {source_net ""}} {
    set block [ord::get_db_block]
    if {$source_net eq ""} {
        set source_net [[lindex $loads 0] getNet]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_x]
    $net setSigType CLOCK
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
    [$inst findITerm A] connect $source_net
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Drive the loads through a chain of buffers placed along the given points,
# listed from the load end back to the source.
proc add_chain {master prefix loads points} {
    set index [llength $points]
    set chain {}
    foreach point $points {
        incr index -1
        set inst [add_buffer $master ${prefix}_$index $loads {*}$point]
        set loads [list [$inst findITerm A]]
        lappend chain $inst
    }
    return $chain
}

# Points every step um along a straight line, from the end back to the start.
proc line_points {from to step {first_gap 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil(($length - $first_gap) / $step)))}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {$length > 0 ? ($first_gap + $index * $step) / $length : 0}]
        if {$fraction > 1.0} {
            set fraction 1.0
        }
        lappend points [list [expr {$x1 + ($x0 - $x1) * $fraction}] [expr {$y1 + ($y0 - $y1) * $fraction}]]
    }
    return $points
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clear the clock roots
# Buffers that repair put on the clock ports are taken out, so each root is
# built below from the port.
set root_buffers {}
foreach port {clk_core hclk clk_adc clk_scan} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend root_buffers [$inst getName]
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
}
if {[llength $root_buffers]} {
    remove_buffers {*}$root_buffers
}

# find the sinks of each tree
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

set mux_of {clk_core u_clkmux_core.u_cell hclk u_clkmux_host.u_cell clk_adc u_clkmux_adc.u_cell}
foreach {clock mux} $mux_of {
    set sinks($clock) [tree_sinks [[[inst_of $mux] findITerm X] getNet]]
    puts [format "%-9s %5d sinks, centroid %.0f %.0f um" $clock [llength $sinks($clock)] {*}[centroid $sinks($clock)]]
}

# place the clock muxes
# u_clkmux_core sits at the die centre at the end of its trunk. The host and
# converter muxes sit at the centroids of their sinks, where their trees
# begin to branch.
proc place_mux {mux x y} {
    set inst [inst_of $mux]
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {floor($y / 3.78) * 3.78}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    puts [format "%-22s at %8.2f %8.2f um" $mux $x $y]
    return [list $x $y]
}
set mux_xy(clk_core) [place_mux u_clkmux_core.u_cell [expr {$die_width / 2}] [expr {$die_height / 2}]]
set mux_xy(hclk) [place_mux u_clkmux_host.u_cell {*}[centroid $sinks(hclk)]]
set mux_xy(clk_adc) [place_mux u_clkmux_adc.u_cell {*}[centroid $sinks(clk_adc)]]

# build the clk_core trunk
# Buffers of one type every trunk step carry clk_core from its east pin to
# the mux at the die centre.
set mux_core [inst_of u_clkmux_core.u_cell]
set trunk [add_chain $trunk_master clk_core_trunk [list [$mux_core findITerm A0]] \
               [line_points [port_xy clk_core] $mux_xy(clk_core) $trunk_step [expr {$trunk_step / 2}]]]
puts "clk_core trunk: [llength $trunk] $trunk_master"


# Split items into groups of at most fanout, halving along the longer side
# of their bounding box so that every group is compact and about as full as
# the others. Given a count of groups, the split makes exactly that many.
proc split_groups {items fanout {groups 0}} {
    set count [llength $items]
    if {$groups == 0 && $count <= $fanout || $groups == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first 0
    set second 0
    if {$groups > 0} {
        set first [expr {$groups / 2}]
        set second [expr {$groups - $first}]
    } else {
        set groups [expr {int(ceil($count / double($fanout)))}]
    }
    set cut [expr {int(round($count * double($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $first] \
                [split_groups [lrange $sorted $cut end] $fanout $second]]
}

set pin_caps [dict create]
proc pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_caps $key]} {
        dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::pin_caps $key]
}

# read the leaf buffer drives
# The Liberty drive resistance of a buffer is its output slew at its largest
# load divided by that load, so resistance times load estimates the slew.
set leaf_drives {}
if {[llength $::env(CTS_LEAF_SIZES)]} {
    set drives {}
    foreach master $::env(CTS_LEAF_SIZES) {
        set output [lindex [get_lib_pins -quiet */$master/X] 0]
        if {$output eq "" || [llength [get_lib_pins -quiet */$master/A]] == 0} {
            puts "ERROR: leaf size $master is no buffer with pins A and X"
            exit 1
        }
        set cell [get_full_name [get_property $output lib_cell]]
        lappend drives [list $master [get_property $output drive_resistance] $cell]
    }
    foreach drive [lsort -real -decreasing -index 1 $drives] {
        lassign $drive master resistance cell
        lappend leaf_drives $master $resistance
        puts [format "leaf size %-14s %.3f kohm (%s)" $master $resistance $cell]
    }
    puts [format "leaf slew target %.3f ns, larger leaves %s" $::env(CTS_LEAF_SLEW) $::env(CTS_ROOT_BUFFER)]
}
set leaf_masters [dict create]

# Pick the weakest leaf buffer whose estimated slew meets the target.
proc leaf_master {load} {
    foreach {master resistance} $::leaf_drives {
        if {$resistance * $load <= $::env(CTS_LEAF_SLEW)} {
            return $master
        }
    }
    return $::env(CTS_ROOT_BUFFER)
}

proc print_leaf_masters {title} {
    set counts {}
    foreach master [lsort [dict keys $::leaf_masters]] {
        lappend counts "[dict get $::leaf_masters $master] $master"
    }
    if {[llength $counts]} {
        puts "$title leaves: [join $counts {, }]"
    }
    set ::leaf_masters [dict create]
}

# Build a tree of fanout-limited levels from root_net to the items, each an
# input pin with its position and the level at which it joins. A clock gate
# joins one level above the depth of its own tree, so every sink sees the
# same number of cells. With free_load, at least one leaf keeps a load free.
# Returns the depth below root_net.
proc build_tree {prefix root_net items {level_cells ""} {free_load 0}} {
    set fanout $::env(CTS_CLUSTER_SIZE)
    set stage 0
    set current {}
    set pending $items
    while {1} {
        set later {}
        foreach item $pending {
            if {[lindex $item 3] <= $stage} {
                lappend current $item
            } else {
                lappend later $item
            }
        }
        set pending $later
        if {[llength $current] <= 1 && [llength $pending] == 0} {
            break
        }
        set next {}
        set index 0
        set groups [split_groups $current $fanout]

        # add a leaf when every leaf would be full
        set sizes [lmap group $groups {llength $group}]
        if {$stage == 0 && $free_load && [tcl::mathfunc::min {*}$sizes] == $fanout} {
            set groups [split_groups $current $fanout [expr {[llength $groups] + 1}]]
            if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $fanout} {
                puts "ERROR: a leaf of $prefix has more than $fanout loads"
                exit 1
            }
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set load 0.0
            set span 0.0
            foreach item $group {
                set load [expr {$load + [pin_cap [lindex $item 0]]}]
                set span [expr {$span + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            }
            set load [expr {$load + $span * $::env(CTS_WIRE_CAP)}]
            if {$stage < [llength $level_cells]} {
                set master [lindex $level_cells $stage]
            } elseif {$stage == 0 && [llength $::leaf_drives]} {
                set master [leaf_master $load]
                dict incr ::leaf_masters $master
            } elseif {$stage == 0 && $load <= $::env(CTS_SMALL_LOAD)} {
                set master $::env(CTS_LEAF_BUFFER)
            } else {
                set master $::env(CTS_ROOT_BUFFER)
            }
            set inst [add_buffer $master ${prefix}_${stage}_$index [lmap item $group {lindex $item 0}] $x $y $root_net]
            lappend next [list [$inst findITerm A] $x $y [expr {$stage + 1}]]
            incr index
        }
        set current $next
        incr stage
    }

    # put the top buffer beside the root driver, which then sees one short load
    set top [[lindex $current 0 0] getInst]
    set driver [driver_of $root_net]
    if {$stage > 0 && $driver ne ""} {
        set box [[$driver getInst] getBBox]
        $top setLocation [$box xMax] [$box yMin]
    }
    return $stage
}

proc safe_name {name} {
    return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# check the clock gates
# A gate below another gate would be taken for a leaf of that gate's tree,
# and a gate on clk_adc would add a level above the converter input
# registers, so each gate must hang from the clk_core or hclk mux.
if {$::env(CTS_GATE_RULES)} {
    set gate_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        set source [expr {$driver eq "" ? "nothing" : [[$driver getInst] getName]}]
        if {$source ni {u_clkmux_core.u_cell u_clkmux_host.u_cell}} {
            puts "ERROR: clock gate [$inst getName] is clocked from $source, not from the clk_core or hclk mux"
            exit 1
        }
        incr gate_count
    }
    puts "$gate_count clock gates, each clocked from the clk_core or hclk mux"
}

# Move a clock gate to the centroid of its loads, on the site grid. The
# legalization after the trees puts it on a free site nearby.
proc place_gate {inst loads} {
    lassign [centroid $loads] x y
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {floor($y / 3.78) * 3.78}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# build the gated trees
# Each clock gate drives its own tree, and its depth sets the level at which
# the gate joins the tree above.
set gate_depth [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[iterm_xy $iterm] 0]
        }
    }
    if {$::env(CTS_GATE_PLACE) && [llength $items]} {
        set moved [distance [iterm_xy [$inst findITerm GCLK]] [centroid [lmap item $items {lindex $item 0}]]]
        place_gate $inst [lmap item $items {lindex $item 0}]
        puts [format "moved clock gate %s %.0f um to the centroid of its sinks" [$inst getName] $moved]
    }
    set depth [build_tree [safe_name [$inst getName]]_tree $net $items "" $::env(CTS_GATE_FREE_LOAD)]
    dict set gate_depth [$inst getName] $depth
    puts [format "gated tree %-36s %4d sinks, depth %d" [$inst getName] [llength $items] $depth]
}
if {[llength $leaf_drives]} {
    print_leaf_masters "gated tree"
}

# build the functional trees below the muxes
# clk_adc alternates inverters and buffers from the leaves up, so that its
# insertion stays under budget. An inverter has a third of a buffer's
# intrinsic delay but two and a half times its input load, so it pays where
# the parent drives few of them or drives them from a strong cell. The
# inverter count must be even.
set tree_cells(clk_core) ""
set tree_cells(hclk) ""
set tree_cells(clk_adc) $::env(CTS_ADC_CELLS)
foreach {clock mux} $mux_of {
    set net [[[inst_of $mux] findITerm X] getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set stage [expr {[dict exists $gate_depth [$inst getName]] ? [dict get $gate_depth [$inst getName]] + 1 : 0}]
        lappend items [list $iterm {*}[iterm_xy $iterm] $stage]
    }
    set depth [build_tree ${clock}_tree $net $items $tree_cells($clock)]
    puts [format "tree %-9s %5d loads, depth %d" $clock [llength $items] $depth]
    if {[llength $leaf_drives]} {
        print_leaf_masters $clock
    }
    set inverters [llength [lsearch -all [lrange $tree_cells($clock) 0 [expr {$depth - 1}]] *inv*]]
    if {$inverters % 2} {
        puts "ERROR: the $clock tree has an odd number of inverter levels"
        exit 1
    }
}

# Count the inverters from a sink up to its clock mux, through buffers,
# inverters and clock gates.
proc inverters_above {iterm} {
    set count 0
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return -1
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_clkmux_* [$inst getName]]} {
            return $count
        }
        if {[string match sg13g2_inv_* $master]} {
            incr count
        } elseif {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
            return -1
        }
        set net [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
    }
    return -1
}

# check the clock edge at every sink
# The level check above counts the main tree alone, so each sink's own path
# is counted too, gated subtrees included.
if {$::env(CTS_GATE_RULES)} {
    foreach {clock mux} $mux_of {
        set wrong {}
        foreach iterm $sinks($clock) {
            set count [inverters_above $iterm]
            if {$count < 0 || $count % 2} {
                lappend wrong "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($count)"
            }
        }
        if {[llength $wrong]} {
            puts "ERROR: [llength $wrong] $clock sinks see an odd number of inverters or have no path to the mux:"
            puts "  [join [lrange $wrong 0 9] {, }]"
            exit 1
        }
        puts "tree $clock: [llength $sinks($clock)] sinks on the rising edge"
    }
}

detailed_placement

# Take out a chain built by add_chain and give its loads back to its source.
proc remove_chain {chain} {
    set first [lindex $chain end]
    set source_net [[$first findITerm A] getNet]
    set last [lindex $chain 0]
    set out_net [[$last findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach inst $chain {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    foreach load $loads {
        $load connect $source_net
    }
}

# Points for a chain of count buffers: pads clustered at the load end, the
# rest spaced evenly from there back to the source.
proc chain_points {from to count pads} {
    lassign $from x0 y0
    lassign $to x1 y1
    set points {}
    for {set index 0} {$index < $pads} {incr index} {
        lappend points [list $x1 $y1]
    }
    set spread [expr {$count - $pads}]
    for {set index 0} {$index < $spread} {incr index} {
        set fraction [expr {($index + 0.5) / $spread}]
        lappend points [list [expr {$x1 + ($x0 - $x1) * $fraction}] [expr {$y1 + ($y0 - $y1) * $fraction}]]
    }
    return $points
}

# Measure the mean latency of each functional tree in func and under
# clk_scan, at both corners. Returns a dict of {clock corner} and
# {shift TREE corner} to ns.
proc tree_means {} {
    propagate_clocks -placement
    set latencies [clock_latencies]
    set tree_of [dict create]
    foreach clock {clk_core hclk clk_adc} {
        foreach item [dict get $latencies [list $clock slow]] {
            dict set tree_of [lindex $item 0] $clock
        }
    }
    set means [dict create]
    dict for {key value} [latency_summary $latencies] {
        dict set means $key [lindex $value 0]
    }
    foreach corner {slow fast} {
        set sums [dict create]
        foreach item [dict get $latencies [list clk_scan $corner]] {
            lassign $item pin latency
            set clock [dict get $tree_of $pin]
            dict lappend sums $clock $latency
        }
        dict for {clock values} $sums {
            dict set means [list shift $clock $corner] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

# delay the hclk root
# The chain from the hclk pin to its mux uses the trunk's buffer type, so its
# delay follows clk_core's trunk across corners. Its length is set from the
# measured mean latencies, then corrected once.
set mux_host [inst_of u_clkmux_host.u_cell]
set means [tree_means]
set offset [expr {[dict get $means {clk_core slow}] - [dict get $means {hclk slow}]}]
set count [expr {max(1, round($offset / $::env(CTS_STAGE_DELAY)))}]
set spread [expr {int(ceil([distance [port_xy hclk] $mux_xy(hclk)] / $trunk_step))}]
for {set round 0} {$round < 3} {incr round} {
    set chain [add_chain $trunk_master hclk_delay [list [$mux_host findITerm A0]] \
                   [chain_points [port_xy hclk] $mux_xy(hclk) $count [expr {max(0, $count - $spread)}]]]
    set means [tree_means]
    set slow_gap [expr {[dict get $means {hclk slow}] - [dict get $means {clk_core slow}]}]
    set fast_gap [expr {[dict get $means {hclk fast}] - [dict get $means {clk_core fast}]}]
    puts [format "hclk delay %2d %s: hclk - clk_core %+.3f ns slow, %+.3f ns fast" $count $trunk_master $slow_gap $fast_gap]
    set step [expr {($offset - 0.0) / $count}]
    set change [expr {round(-$slow_gap / ($offset / $count))}]
    if {$change == 0} {
        break
    }
    remove_chain $chain
    incr count $change
}

# build the clk_scan branches
# clk_scan runs north from its pin on a stem and splits into one branch for
# each mux. Each branch gets pad buffers at its mux end until every tree's
# mean latency under clk_scan matches the latest one.
set scan_split [list [lindex [port_xy clk_scan] 0] $::env(CTS_SCAN_SPLIT_Y)]
set stem [add_chain $trunk_master clk_scan_stem \
              [lmap {clock mux} $mux_of {[inst_of $mux] findITerm A1}] \
              [line_points [port_xy clk_scan] $scan_split $trunk_step [expr {$trunk_step / 2}]]]
set stem_end [[lindex $stem 0] findITerm X]
set pads [dict create clk_core 0 hclk 0 clk_adc 0]
set branches [dict create]
for {set round 0} {$round < 4} {incr round} {
    dict for {clock mux} $mux_of {
        if {[dict exists $branches $clock]} {
            remove_chain [dict get $branches $clock]
        }
        set spread [expr {max(1, int(ceil([distance $scan_split $mux_xy($clock)] / $trunk_step)))}]
        set name [dict get {clk_core clk_scan_core hclk clk_scan_host clk_adc clk_scan_adc} $clock]
        dict set branches $clock [add_chain $trunk_master $name [list [[inst_of $mux] findITerm A1]] \
                                      [chain_points $scan_split $mux_xy($clock) \
                                           [expr {$spread + [dict get $pads $clock]}] [dict get $pads $clock]]]
    }
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}[lmap clock {clk_core hclk clk_adc} {dict get $means [list shift $clock slow]}]]
    set changed 0
    foreach clock {clk_core hclk clk_adc} {
        set gap [expr {$latest - [dict get $means [list shift $clock slow]]}]
        puts [format "clk_scan to %-8s %2d pads: %.3f ns slow, %.3f ns fast, %.3f ns early" $clock \
                  [dict get $pads $clock] [dict get $means [list shift $clock slow]] \
                  [dict get $means [list shift $clock fast]] $gap]
        set add [expr {round($gap / $::env(CTS_STAGE_DELAY))}]
        if {$add > 0} {
            dict incr pads $clock $add
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}

detailed_placement
check_placement -verbose
write_db $build/8_cts_tree.odb.tmp
file rename -force $build/8_cts_tree.odb.tmp $build/8_cts_tree.odb

# read the constraints again with the tree built
# Port budgets now count from the mean register clock arrival.
set ::clock_tree_built 1
read_flow_constraints
propagate_clocks -placement
print_latencies "clock latency after the tree" [latency_summary [clock_latencies]]

# repair setup and hold at both corners
# Hold is repaired with a margin, because the estimates of placement and the
# extracted wires differ by a few tens of ps.
set_dont_use $::env(DONT_USE_CELLS)
repair_design
propagate_clocks -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# check and report
propagate_clocks -placement
check_merged_constraints 8_cts
report_corners 8_cts
report_design_area
write_stage 8_cts
