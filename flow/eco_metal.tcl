# mdm_top metal-only change on spare cells

source $::env(MDM_ROOT)/flow/eco_common.tcl
package require json

read_db $::env(DRIFT_START)
eco_routing_setup
set block [ord::get_db_block]
set stream [open $::env(DRIFT_CHANGE)]
set change [json::json2dict [read $stream]]
close $stream
set start [eco_snapshot]

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc find_iterm {block cell pin} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        fail "no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$cell has no pin $pin"
    }
    return $iterm
}

# Every touched net is routed again: the nets that gain or lose a pin, the
# new nets and the ties that free a spare input.
set touched [dict create]
proc touch {net} {
    upvar touched touched
    dict set touched [$net getName] $net
}

# The fill stays, so global routing starts on the database as it is.
global_route -start_incremental

# take each spare's inputs off their ties
set taken 0
foreach spare [dict get $change spares] {
    set cell [dict get $spare cell]
    if {![string match spare_* $cell]} {
        fail "$cell is no spare cell"
    }
    dict for {pin name} [dict get $spare inputs] {
        set iterm [find_iterm $block $cell $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_lo_* [$tie getName]] && ![string match spare_*_hi_* [$tie getName]]} {
            fail "$cell $pin is not on a tie of its cluster"
        }
        set net [find_net $block $name]
        touch $tie
        touch $net
        $iterm disconnect
        $iterm connect $net
        puts "metal: $cell $pin from [$tie getName] to $name"
    }

    # drive a new net from the spare's output
    set outputs [lmap iterm [[$block findInst $cell] getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] ne "NULL"} {
        fail "$cell must have one output, open"
    }
    set name [dict get $spare output]
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    [lindex $outputs 0] connect $net
    touch $net
    puts "metal: $cell [[[lindex $outputs 0] getMTerm] getName] drives $name"
    incr taken
}

# move the loads to the new nets
foreach move [dict get $change moves] {
    set iterm [find_iterm $block [dict get $move cell] [dict get $move pin]]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [dict get $move from]} {
        fail "[dict get $move cell] [dict get $move pin] is not on [dict get $move from]"
    }
    set net [find_net $block [dict get $move to]]
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    puts "metal: [dict get $move cell] [dict get $move pin] from [dict get $move from] to [dict get $move to]"
}
puts "metal: $taken spares taken, [llength [dict get $change moves]] loads moved, [dict size $touched] nets to route"

# route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "metal: route $name"
}
global_route -end_incremental -congestion_report_file $build/reports/11_metal.congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/11_metal.drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set_thread_count $::env(NUM_CORES)

# No cell may be added, so an antenna or an open net stops the stage.
if {[check_antennas -report_file $build/reports/11_metal.antennas.rpt]} {
    fail "antenna violations, see $build/reports/11_metal.antennas.rpt"
}
if {![design_is_routed]} {
    fail "nets left unrouted"
}
eco_summary $start
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]
        || [dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        fail "cell $name is not as in the start database"
    }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $start]} {
    fail "the cell count changed"
}
write_stage 11_fill
