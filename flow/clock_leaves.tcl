# mdm_top clock leaves with room for antenna diodes

# Antenna repair can put a diode on a clock leaf net that already drives the
# Liberty's fanout limit, which takes its driver one over. One flop of such a
# net moves to the nearest leaf of the same tree that has room and the same
# cells between it and the root, so every flop keeps its depth in the tree.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc over_limit_clock_nets {limit diode_master} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [loads_of $net]
        set diodes 0
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
                incr diodes
            }
        }
        if {[llength $loads] > $limit && $diodes > 0} {
            lappend found $net
        }
    }
    return $found
}

# The cells from a leaf driver up to the first cell that is not a buffer or
# an inverter, with that cell's name last.
proc tree_path {inst} {
    set path {}
    while {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        lappend path [[$inst getMaster] getName]
        set driver [driver_of [[input_of_inst $inst] getNet]]
        if {$driver eq ""} {
            return [lappend path port]
        }
        set inst [$driver getInst]
    }
    return [lappend path [$inst getName]]
}

proc rebalance_clock_leaves {limit diode_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach net [over_limit_clock_nets $limit $diode_master] {
        set driver [driver_of $net]
        if {$driver eq ""} {
            puts "ERROR: clock net [$net getName] has no driver"
            exit 1
        }
        set path [tree_path [$driver getInst]]

        # find the flop and the leaf with room that lie nearest
        set best ""
        foreach leaf [$block getNets] {
            if {$leaf eq $net || [$leaf getSigType] ne "CLOCK" || [llength [loads_of $leaf]] >= $limit} {
                continue
            }
            set leaf_driver [driver_of $leaf]
            if {$leaf_driver eq "" || [tree_path [$leaf_driver getInst]] ne $path} {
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
        if {$best eq ""} {
            puts "ERROR: no leaf of the tree of [$net getName] has room for a flop"
            exit 1
        }

        # move the flop
        lassign $best distance sink leaf
        $sink disconnect
        $sink connect $leaf
        puts [format "moved %s from %s to %s, %.1f um from its new driver, to make room for a diode" \
                  [[$sink getInst] getName] [$net getName] [$leaf getName] [expr {double($distance) / $dbu}]]
        lappend moved $net $leaf
    }
    return $moved
}

# move the flops and drop the wires of the nets that they left and joined
proc make_room_for_diodes {} {
    if {[llength [over_limit_clock_nets $::env(CTS_CLUSTER_SIZE) $::env(ANTENNA_DIODE)]] == 0} {
        return {}
    }
    global_route -start_incremental
    set moved [rebalance_clock_leaves $::env(CTS_CLUSTER_SIZE) $::env(ANTENNA_DIODE)]
    foreach net $moved {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    return $moved
}
