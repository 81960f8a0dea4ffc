# mdm_top ECO: antenna diodes at the SRAM inputs

source $::env(MDM_ROOT)/flow/eco_common.tcl
source $::env(MDM_ROOT)/flow/clock_leaves.tcl

read_db $build/12_final.odb
eco_routing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_name $::env(ANTENNA_DIODE)
set diode_master [[ord::get_db] findMaster $diode_name]
if {$diode_master eq "NULL"} {
    puts "ERROR: no master $diode_name"
    exit 1
}
set reach [expr {round($::env(SRAM_DIODE_REACH) * $dbu)}]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        puts "ERROR: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        exit 1
    }
    return [list $x $y]
}

# find a net's diodes within the reach of a point, nearest first
proc diodes_near {net x y {only {}}} {
    global diode_name reach
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $diode_name} {
            continue
        }
        if {[dict size $only] > 0 && ![dict exists $only [[$iterm getInst] getName]]} {
            continue
        }
        lassign [pin_xy $iterm] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach} {
            lappend found [list $distance $iterm]
        }
    }
    return [lsort -integer -index 0 $found]
}

# list every macro input, by name
# Clock pins are left out. Their leaves are routed on Metal4 and Metal5, which
# join the leaf buffer's diffusion, and a diode would take the full leaves
# over the fanout limit.
proc sram_inputs {} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "ERROR: [$inst getName]/[$mterm getName] is not connected"
                exit 1
            }
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            lappend inputs $iterm
        }
    }
    return [lsort -command compare_pins $inputs]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc compare_pins {a b} {
    return [string compare [pin_name $a] [pin_name $b]]
}

# start a diode just outside the macro face nearest to its pin
proc outside_point {iterm} {
    global diode_master
    lassign [pin_xy $iterm] x y
    set box [[$iterm getInst] getBBox]
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set faces [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [$box yMax]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [$box xMax] $y]]
    lassign [lindex [lsort -integer -index 0 $faces] 0] gap px py
    return [list [expr {$px - $width / 2}] $py]
}

set inputs [sram_inputs]
puts "SRAM diodes: [llength $inputs] SRAM inputs"

# place a diode beside each input that has none
# An input whose net had a diode within SRAM_DIODE_REACH before this stage
# keeps it. Each other input gets its own, also where pins share a net.
set start [eco_snapshot]
remove_fillers
global_route -start_incremental
set added {}
set kept 0
foreach iterm $inputs {
    lassign [pin_xy $iterm] x y
    set net [$iterm getNet]
    if {[llength [diodes_near $net $x $y $start]] > 0} {
        incr kept
        continue
    }
    set name "sram_diode_[llength $added]"
    set inst [odb::dbInst_create $block $diode_master $name]
    lassign [outside_point $iterm] px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend added [list $iterm $inst]
}
global_connect
puts "SRAM diodes: [llength $added] added, $kept inputs keep a diode that lies within $::env(SRAM_DIODE_REACH) um"
eco_legalize $start

# make room on clock leaves taken over the fanout limit
set rebalanced [rebalance_clock_leaves $::env(CTS_CLUSTER_SIZE) $diode_name]

# route the nets of the new diodes and moved flops
set touched [eco_touched_nets $start]
foreach net $rebalanced {
    dict set touched [$net getName] $net
}
eco_route 12_diodes $touched
set crowded [over_limit_clock_nets $::env(CTS_CLUSTER_SIZE) $diode_name]
if {[llength $crowded] > 0} {
    puts "ERROR: clock nets over the fanout limit: [lmap net $crowded {$net getName}]"
    exit 1
}
eco_summary $start

# check every input's nearest diode
set report [open $build/reports/12_diodes.rpt w]
puts $report "# SRAM input, net, nearest diode on its net, distance in um (Manhattan, pin to pin)"
set missing 0
set farthest 0
foreach iterm $inputs {
    lassign [pin_xy $iterm] x y
    set net [$iterm getNet]
    set near [diodes_near $net $x $y]
    if {[llength $near] == 0} {
        puts $report "[pin_name $iterm] [$net getName] none"
        puts "ERROR: [pin_name $iterm] has no diode within $::env(SRAM_DIODE_REACH) um"
        incr missing
        continue
    }
    lassign [lindex $near 0] distance diode
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%s %s %s %.2f" [pin_name $iterm] [$net getName] [[$diode getInst] getName] \
                      [expr {double($distance) / $dbu}]]
}
close $report
puts [format "SRAM diodes: %d of %d inputs have a diode within %s um, the farthest at %.2f um" \
          [expr {[llength $inputs] - $missing}] [llength $inputs] $::env(SRAM_DIODE_REACH) \
          [expr {double($farthest) / $dbu}]]
if {$missing > 0} {
    exit 1
}

# Write the database in place and drop the files made from the one before,
# so that the back end extracts and writes them again.
write_db $build/12_final.odb
foreach name {12_final.spef 12_final.slow.spef 12_final.fast.spef 12_final.def 12_final.v 12_final.gds} {
    file delete $build/$name
}
