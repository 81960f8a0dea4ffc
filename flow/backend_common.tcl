# mdm_top back end, shared setup

source $::env(MDM_ROOT)/flow/common.tcl

# read the libraries of the slow and the fast corner
proc read_corners {} {
    global platform_dir
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach lib $::env(ADDITIONAL_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# read the merged constraints, stopping on a query that matches nothing
proc read_flow_constraints {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layers [split $::env(CTS_CLOCK_LAYERS) -]
    set sdc $::env(BACKEND_SDC)
    puts "reading $sdc"
    set ::strict_queries 1
    set failed [catch {read_sdc $sdc} message]
    set ::strict_queries 0
    if {$failed} {
        puts "ERROR: constraint file $sdc: $message"
        exit 1
    }
}

# Propagate the clocks, then estimate the wires. Placement estimates leave
# out the nets of ideal clocks, so the order matters.
proc propagate_clocks {parasitics} {
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
}

# Late arrival of the rising edge at every register and SRAM clock pin, as
# a dict of clock and corner to a list of pin and latency in ns.
proc clock_latencies {} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
                dict lappend found [list $clock $corner] [list $pin [sta::time_sta_ui [$path arrival]]]
            }
        }
        $paths finish
    }
    return $found
}

# Mean, lowest and highest latency of each clock at each corner.
proc latency_summary {latencies} {
    set summary [dict create]
    dict for {key items} $latencies {
        set values [lmap item $items {lindex $item 1}]
        dict set summary $key [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                                   [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $summary
}

proc print_latencies {title summary} {
    puts "$title"
    foreach key [lsort [dict keys $summary]] {
        lassign [dict get $summary $key] mean low high
        puts [format "  %-9s %-5s mean %6.3f  min %6.3f  max %6.3f  skew %6.3f ns" {*}$key $mean $low $high \
                  [expr {$high - $low}]]
    }
}

# Write setup and hold slack by path group at each corner, with the worst
# paths.
proc report_corners {stage} {
    global build
    set report $build/reports/$stage.timing.rpt
    set stream [open $report w]
    puts $stream [format "%-6s %-12s %-6s %9s %11s %9s" corner group check wns_ns tns_ns failing]
    foreach {corner delay} {slow max fast max slow min fast min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} {
                continue
            }
            set worst ""
            set total 0.0
            set failing 0
            foreach path_end [sta::find_timing_paths -path_delay $delay -path_group [list $group] \
                                  -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                                  -sort_by_slack] {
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
            puts $stream [format "%-6s %-12s %-6s %9.3f %11.3f %9d" $corner $label $check $worst $total $failing]
            puts [format "%-5s %-6s %-12s wns %8.3f ns  tns %10.3f ns  failing %d" $corner $check $label \
                      $worst $total $failing]
        }
    }
    close $stream
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
    report_checks -path_delay min -corner slow -group_path_count 3 -digits 3 >> $report
    puts "timing report: $report"
}

# Check the merged constraints as check_constraints does, less two findings
# that the merged file makes on purpose: every register has its functional
# clock and clk_scan, and scan_en is left free without an input delay, so the
# SCE pins are unconstrained. Sign-off holds scan_en by case analysis in both
# modes. An unused spare flop's clock pin on its tie cell is excused too.
# Every other finding stops the stage.
proc check_merged_constraints {stage} {
    global build
    set report $build/reports/$stage.check_setup.rpt
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops \
        -generated_clocks > $report
    set findings {}
    set section ""
    set excused 0
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match " *" $line]} {
            set section $line
            continue
        }
        if {[string match "*multiple clocks*" $section]
            || ([string match "*unconstrained endpoints*" $section] && [string match */SCE [string trim $line]])
            || ([string match "*unclocked register/latch pins*" $section] && [tied_clock_pin [string trim $line]])} {
            incr excused
            continue
        }
        lappend findings "$section $line"
    }
    close $stream
    if {[llength $findings]} {
        puts [join [lrange $findings 0 40] \n]
        puts "ERROR: check_setup found [llength $findings] problems, see $report"
        exit 1
    }
    puts "check_setup: clean apart from $excused multiple-clock, SCE and tied spare clock lines of the merged modes"
}
