# mdm_top release 1.3: spare cells and the near hclk leaf

source $::env(MDM_ROOT)/flow/eco_common.tcl
package require json

read_db $::env(SPARE_START)
eco_routing_setup
set block [ord::get_db_block]
set stream [open $::env(SPARE_CELLS)]
set plan [json::json2dict [read $stream]]
close $stream
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts "ERROR: no cell $name in the libraries"
        exit 1
    }
    return $master
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set start [eco_snapshot]
remove_fillers
global_route -start_incremental

# find the logic cells and the macros
# Logic cells are every standard cell but fill, ties, diodes and the
# clock trees' buffers. They set the clusters' density.
set core [$block getCoreArea]
set macros {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
        continue
    }
    if {[$master getName] in [list {*}$::env(FILL_CELLS) sg13g2_tielo sg13g2_tiehi $::env(ANTENNA_DIODE)]} {
        continue
    }
    if {[clock_driver $inst]} {
        continue
    }
    lappend logic [inst_center $inst]
}
puts "spares: [llength $logic] logic cells, [llength $macros] macros"

# count the logic cells in each square of the grid
set pitch [expr {round([dict get $plan pitch_um] * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
set counts [dict create]
foreach point $logic {
    lassign $point x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $pitch)}]
    set row [expr {min($rows - 1, ($y - [$core yMin]) / $pitch)}]
    dict incr counts "$column $row"
}

# test a point against the macros with their clearance
set clearance [expr {round([dict get $plan macro_clearance_um] * $dbu)}]
proc clear_of_macros {x y} {
    global macros clearance core
    if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance
        || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
        return 0
    }
    foreach box $macros {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
            && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            return 0
        }
    }
    return 1
}

# the nearest clear point of the square on a 5 um grid
proc nearest_clear {x y x0 y0 x1 y1} {
    global dbu
    set step [expr {5 * $dbu}]
    set best {}
    set best_distance 0
    for {set px $x0} {$px <= $x1} {incr px $step} {
        for {set py $y0} {$py <= $y1} {incr py $step} {
            if {![clear_of_macros $px $py]} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

# choose the cluster points
# A square gets one cluster for every logic_cells_per_cluster cells in it,
# and at least one if it holds any, spread evenly over the square.
set per_cluster [dict get $plan logic_cells_per_cluster]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $counts "$column $row"]} {
            continue
        }
        set count [dict get $counts "$column $row"]
        set clusters [expr {max(1, round(double($count) / $per_cluster))}]
        set x0 [expr {[$core xMin] + $column * $pitch}]
        set y0 [expr {[$core yMin] + $row * $pitch}]
        set x1 [expr {min([$core xMax], $x0 + $pitch)}]
        set y1 [expr {min([$core yMax], $y0 + $pitch)}]
        set across [expr {int(ceil(sqrt($clusters)))}]
        set down [expr {int(ceil(double($clusters) / $across))}]
        for {set index 0} {$index < $clusters} {incr index} {
            set x [expr {$x0 + ($x1 - $x0) * (2 * ($index % $across) + 1) / (2 * $across)}]
            set y [expr {$y0 + ($y1 - $y0) * (2 * ($index / $across) + 1) / (2 * $down)}]
            set point [nearest_clear $x $y $x0 $y0 $x1 $y1]
            if {$point eq ""} {
                puts "spares: square $column $row has $count cells but no clear point"
                continue
            }
            lappend points $point
            puts [format "spares: cluster %d in square %d %d (%d cells) at (%.1f, %.1f) um" \
                      [expr {[llength $points] - 1}] $column $row $count \
                      [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
        }
    }
}

# create the clusters and tie their inputs
# Each input goes to a tie cell of its cluster at the level of the lowest
# leakage, and a tie cell drives at most tie_fanout inputs.
set tie_fanout [dict get $plan tie_fanout]
set spare_count 0
set tie_count 0
set cluster 0
foreach point $points {
    lassign $point x y
    set ties [dict create 0 {} 1 {}]
    set inputs {}
    foreach kind [dict get $plan kinds] {
        set master [master_of [dict get $kind master]]
        for {set number 0} {$number < [dict get $kind count]} {incr number} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_[dict get $kind kind]_$number]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr spare_count
            dict for {pin level} [dict get $kind ties] {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    puts "ERROR: [$master getName] has no pin $pin"
                    exit 1
                }
                lappend inputs [list $level $iterm]
            }
        }
    }
    foreach level {0 1} {
        set kind [expr {$level ? "tiehi" : "tielo"}]
        set pins [lmap entry $inputs {if {[lindex $entry 0] == $level} {lindex $entry 1} else continue}]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set number [expr {$first / $tie_fanout}]
            set tie [odb::dbInst_create $block [master_of sg13g2_$kind] spare_${cluster}_${kind}_$number]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr tie_count
            set net [odb::dbNet_create $block spare_${cluster}_[expr {$level ? "hi" : "lo"}]_$number]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
        }
    }
    incr cluster
}
puts "spares: $cluster clusters, $spare_count spare cells, $tie_count tie cells"

# split the crowded hclk leaf
# hclk_tree_0_11's parent already drives the fanout limit, so the new leaf
# hangs from the hclk root net through a buffer of its own, which keeps
# three buffers between every hclk sink and the root.
set leaf_sinks {rx_log.a_addr_q\\[0\\]$_DFF_P_ rx_log.a_addr_q\\[1\\]$_DFF_P_ rx_log.a_addr_q\\[4\\]$_DFF_P_
    rx_log.a_addr_q\\[5\\]$_DFF_P_}
set root_net [$block findNet $::env(SPARE_LEAF_ROOT)]
if {$root_net eq "NULL"} {
    puts "ERROR: no net $::env(SPARE_LEAF_ROOT)"
    exit 1
}
set lost_loads [dict create]
set sum_x 0
set sum_y 0
set clock_pins {}
foreach name $leaf_sinks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR: no flop $name"
        exit 1
    }
    set iterm [$inst findITerm CLK]
    dict set lost_loads [[$iterm getNet] getName] [$iterm getNet]
    lappend clock_pins $iterm
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set leaf_x [expr {$sum_x / [llength $leaf_sinks]}]
set leaf_y [expr {$sum_y / [llength $leaf_sinks]}]
lassign [inst_center [[lindex [lmap iterm [$root_net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getInst]] root_x root_y
set buffer [master_of $::env(SPARE_LEAF_BUFFER)]
set upper [odb::dbInst_create $block $buffer hclk_split_1]
set lower [odb::dbInst_create $block $buffer hclk_split_0]
$upper setLocation [expr {($root_x + $leaf_x) / 2}] [expr {($root_y + $leaf_y) / 2}]
$lower setLocation $leaf_x $leaf_y
set upper_net [odb::dbNet_create $block hclk_split_1_x]
set lower_net [odb::dbNet_create $block hclk_split_0_x]
foreach net [list $upper_net $lower_net] {
    $net setSigType CLOCK
}
foreach {inst input output} [list $upper $root_net $upper_net $lower $upper_net $lower_net] {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
}
foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $lower_net
}
dict for {name net} $lost_loads {
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    puts "spares: $name keeps $loads loads"
}
puts "spares: [llength $leaf_sinks] flops on the new leaf hclk_split_0_x"

# legalize with every start cell locked
eco_legalize $start

# route the new and changed nets and fill
set touched [eco_touched_nets $start]
dict for {name net} $lost_loads {
    dict set touched $name $net
}
eco_route 11_spare $touched
eco_summary $start
report_design_area
write_stage 11_fill
