# mdm_top flow, shared setup

set_thread_count $::env(NUM_CORES)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(MDM_BUILD)
file mkdir $build/reports

proc read_views {} {
    global platform_dir
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_libraries
}

# Timing at placement uses the slow corner alone.
proc read_libraries {} {
    global platform_dir
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
        read_liberty $lib
    }
}

# Turn an object query in a constraint file that matches nothing into an
# error, so a constraint that names a missing port, pin, cell, net or clock
# stops the flow.
set ::strict_queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] eq ""} {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {!$::strict_queries || "-quiet" in $args} {
                return [::loose_COMMAND {*}$args]
            }
            if {[catch {::loose_COMMAND {*}$args} found]} {
                error "COMMAND $args matches nothing ($found)"
            }
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-of_objects -filter -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {[llength [::loose_COMMAND {*}$options $pattern]] == 0} {
                    error "COMMAND $pattern matches nothing"
                }
            }
            if {[llength $found] == 0} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

proc read_constraints {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    foreach sdc $::env(FLOW_SDC) {
        puts "reading $sdc"
        set ::strict_queries 1
        set failed [catch {read_sdc $sdc} message]
        set ::strict_queries 0
        if {$failed} {
            puts "ERROR: constraint file $sdc: $message"
            exit 1
        }
    }
}

# test for a pin on a tie cell
proc tied_clock_pin {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

# Stop on an unclocked register, an unconstrained endpoint, a register with
# several clocks, a loop or a bad generated clock. Asynchronous inputs have no
# input delay on purpose, so that check is left out. An unused spare flop keeps its clock pin
# on a tie cell, so it is no unclocked register.
proc check_constraints {stage} {
    global build
    set report $build/reports/$stage.check_setup.rpt
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops \
        -generated_clocks > $report
    set findings {}
    set section {}
    set tied 0
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        # leave out spare flops whose clock pin is on its tie cell
        if {![string match " *" $line]} {
            set section $line
        } elseif {[string match "*unclocked register/latch pins*" $section] && [tied_clock_pin [string trim $line]]} {
            incr tied
            continue
        }
        lappend findings $line
    }
    close $stream
    if {[llength $findings] == 1 && $tied && [string match "*unclocked register/latch pins*" [lindex $findings 0]]} {
        set findings {}
    }
    if {$tied} {
        puts "check_setup: $tied spare flop clock pins on tie cells left out"
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 40] \n]
        puts "ERROR: check_setup found [llength $findings] lines of problems, see $report"
        exit 1
    }
    puts "check_setup: clean"
}

proc time_ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Write setup slack by clock and the worst paths of each clock.
proc report_timing_summary {stage} {
    global build
    set report $build/reports/$stage.timing.rpt
    set stream [open $report w]
    puts $stream [format "%-12s %9s %11s %9s" group wns_ns tns_ns failing]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set worst ""
        set total 0.0
        set failing 0
        foreach path_end [sta::find_timing_paths -path_delay max -path_group [list $group] \
                              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            continue
        }
        set label [string map {" " _} $group]
        puts $stream [format "%-12s %9.3f %11.3f %9d" $label $worst $total $failing]
        puts [format "setup %-12s wns %8.3f ns  tns %10.3f ns  failing %d" $label $worst $total $failing]
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $stream [format "%-12s %9.3f" hold_worst $hold]
    puts [format "hold  worst %8.3f ns (ideal clocks)" $hold]
    close $stream
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
    puts "timing report: $report"
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
    puts "wrote $build/$stage.odb"
}
