# mdm_top spare clusters at the first placement
#
# Sourced by place.tcl after global placement and scan stitching when
# SPARE_PLAN names a spare plan. It puts release 1.3's clusters (the plan,
# Spare cells) where the placed logic is, with the same rules as
# flow/eco_spare.tcl: one cluster for every logic_cells_per_cluster logic
# cells of each pitch square, clear of the macros, every input on a tie cell
# of its cluster. Repair and detailed placement legalize them with the rest.
# The spares stay out of the scan chains, which are already stitched, and
# their clock pins stay tied, so the clock tree does not see them. Every
# spare but the flop is dont_touch, so repair neither sizes nor removes it;
# the flop stays free, since a dont_touch flop stops the tree builder.

package require json
set block [ord::get_db_block]
set stream [open $::env(SPARE_PLAN)]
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

# connect the spares to the supplies
# global_connect passes over a dont_touch cell, so it must run before the
# spares are kept from repair.
global_connect

# check the spares' supply pins
set unconnected 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "ERROR: $unconnected supply pins of spare cells are on no supply net"
    exit 1
}

# keep the spares from repair
set flop_masters [lmap kind [dict get $plan kinds] {
    if {[dict get $kind kind] eq "flop"} {dict get $kind master} else continue
}]
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni $flop_masters} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "spares: $kept spare and tie cells dont_touch"
