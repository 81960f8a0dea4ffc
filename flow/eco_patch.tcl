# mdm_top functional ECO: patch the routed database

source $::env(MDM_ROOT)/flow/eco_common.tcl
package require json

read_db $::env(ECO_START)
eco_routing_setup
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
set prefix [dict get $patch prefix]

# find an instance by its netlist name
# Names with brackets are stored escaped in the database. A register is
# found by the part of its name before the suffix that synthesis adds for
# its flop type, because that type can change with the patch (an enable
# flop becomes a plain one, say).
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $name -> register]} {
        dict lappend registers $register $inst
    }
}

proc find_inst {name} {
    global registers
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $name -> register] && [dict exists $registers $register]} {
        set found [dict get $registers $register]
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
    }
    puts "ERROR: instance $name is not in the database, or not once"
    exit 1
}

proc sequential {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

set start [eco_snapshot]
remove_fillers
global_route -start_incremental

# create the nets of the cones and find their leaves
set nets [dict create]
set new_insts {}
set net_count 0
set tie_count 0
dict for {key entry} [dict get $patch nets] {
    switch [dict get $entry kind] {
        new {
            set net [odb::dbNet_create $block ${prefix}_net_$net_count]
            incr net_count
        }
        pin {
            set iterm [[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                puts "ERROR: leaf $key has no net in the database"
                exit 1
            }
        }
        port {
            set name [dict get $entry name]
            if {[dict get $entry width] > 1} {
                append name "\[[dict get $entry bit]\]"
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                puts "ERROR: port $name is not in the database"
                exit 1
            }
            set net [$bterm getNet]
            # take an input behind its port buffer
            set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm X]
                set net [$net getNet]
            }
        }
        const {
            set value [dict get $entry value]
            set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$tie_count]
            incr tie_count
            lappend new_insts $tie
            set net [odb::dbNet_create $block ${prefix}_net_$net_count]
            incr net_count
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        }
    }
    dict set nets $key $net
}

# copy the cone cells
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        puts "ERROR: no master [dict get $cell master]"
        exit 1
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend new_insts $inst
    dict for {pin key} [dict get $cell pins] {
        [$inst findITerm $pin] connect [dict get $nets $key]
    }
}
puts "ECO: [llength $new_insts] cells and $net_count nets created"

# drive the changed registers from the new cones
set worklist {}
foreach drive [dict get $patch drives] {
    set inst [find_inst [dict get $drive inst]]
    set family_now [regsub {^sg13g2_s} [[$inst getMaster] getName] {sg13g2_}]
    regsub {_\d+$} $family_now {} family_now
    regsub {_\d+$} [dict get $drive master] {} family_new
    if {$family_now ne $family_new} {
        puts "ERROR: [dict get $drive inst] is [[$inst getMaster] getName] in the database and [dict get $drive master] in the patch"
        exit 1
    }
    set iterm [$inst findITerm [dict get $drive pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets [dict get $drive net]]
    if {$old ne "NULL"} {
        lappend worklist $old
    }
}

# remove the gates that drive nothing any more
# A net is dead when nothing but antenna diodes reads it. Its combinational
# driver goes when every output of it is dead, and its inputs are looked at
# in turn. Registers and macros stay.
proc dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
            return 0
        }
    }
    return 1
}

set removed {}
set removed_nets [dict create]
set lost_loads [dict create]

# sweep the dead gates
while {[llength $worklist] > 0} {
    set net [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {[dict exists $removed_nets [$net getId]]} {
        continue
    }
    if {![dead_net $net]} {
        dict set lost_loads [$net getName] 1
        continue
    }
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}]
    if {[llength $drivers] == 0} {
        foreach load [$net getITerms] {
            lappend removed [[$load getInst] getName]
            odb::dbInst_destroy [$load getInst]
        }
        dict set removed_nets [$net getId] 1
        odb::dbNet_destroy $net
        continue
    }
    set keep 0
    foreach inst $drivers {
        if {[sequential [$inst getMaster]]} {
            set keep 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dead_net [$iterm getNet]]} {
                set keep 1
            }
        }
    }
    if {$keep} {
        puts "ECO: net [$net getName] reads nothing but its driver stays"
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend worklist $input
            }
        }
        foreach iterm [$inst getITerms] {
            set output [$iterm getNet]
            if {$output ne "NULL" && [$iterm isOutputSignal]} {
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        lappend removed [[$load getInst] getName]
                        odb::dbInst_destroy [$load getInst]
                    }
                }
            }
        }
        set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {$iterm getNet} else continue}]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {$output ne "NULL"} {
                dict set removed_nets [$output getId] 1
                odb::dbNet_destroy $output
            }
        }
    }
}
puts "ECO: [llength $removed] dead cells removed"

# check that every net with loads still has a driver
set undriven {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 && $drivers == 0} {
        lappend undriven $net
    }
}
foreach net $undriven {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts "ERROR: net [$net getName] has no driver but feeds [join $pins {, }]"
}
if {[llength $undriven] > 0} {
    exit 1
}
set report [open $build/reports/11_patch.removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

# place each new cell at the mean of its neighbours, then legalize
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set centre_x 0
set centre_y 0
foreach drive [dict get $patch drives] {
    lassign [inst_center [find_inst [dict get $drive inst]]] x y
    incr centre_x $x
    incr centre_y $y
}
set count [llength [dict get $patch drives]]
foreach inst $new_insts {
    $inst setLocation [expr {$centre_x / $count}] [expr {$centre_y / $count}]
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set neighbours 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                lassign [inst_center $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr neighbours
            }
        }
        if {$neighbours > 0} {
            $inst setLocation [expr {$sum_x / $neighbours}] [expr {$sum_y / $neighbours}]
        }
    }
}
eco_legalize $start

# route the changed nets and fill
set touched [eco_touched_nets $start]
dict for {name unused} $lost_loads {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
eco_route 11_patch $touched
eco_summary $start
report_design_area
write_stage 11_fill
