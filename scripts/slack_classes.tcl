# Endpoint slack by path class

foreach name {CLASS_DB CLASS_SPEF CLASS_SDC CLASS_CORNER CLASS_CHECK CLASS_LIMIT CLASS_OUT} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLASS_CORNER)
set check $::env(CLASS_CHECK)
set limit $::env(CLASS_LIMIT)
switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_view slow_1p08V_125C
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        puts "ERROR: unknown corner $corner"
        exit 1
    }
}
if {$check ni {max min}} {
    puts "ERROR: CLASS_CHECK must be max or min, not $check"
    exit 1
}

# read the design at one corner
read_db $::env(CLASS_DB)
read_liberty $platform_dir/lib/$cell_lib.lib
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $sram_dir/lib/[$master getName]_$sram_view.lib
        }
    }
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR: no parasitic annotation report"
    exit 1
}
puts "classes: $corner corner, $check paths, slack below $limit ns, $unannotated drivers without parasitics"

# name the unit of a pin: the first level of its instance, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    return [lindex [split [string range $name 0 [expr {$slash - 1}]] .] 0]
}

# collect the worst path to each endpoint
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
set stream [open $::env(CLASS_OUT) w]
puts $stream "slack_ns\tstart_unit\tend_unit\tstartpoint\tendpoint"
set counts [dict create]
set worst [dict create]
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    puts $stream [format "%.4f\t%s\t%s\t%s\t%s" $slack [unit_of $start] [unit_of $end] \
                      [get_full_name $start] [get_full_name $end]]
    dict incr counts $key
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
    }
}
close $stream

# print the classes, worst first
puts [format "%-44s %9s %9s  %s" class endpoints worst_ns "worst path"]
set rows {}
dict for {key value} $worst {
    lappend rows [list $key [dict get $counts $key] {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count slack start end
    puts [format "%-44s %9d %9.3f  %s to %s" $key $count $slack $start $end]
}
puts "classes: [llength $paths] endpoints in [dict size $counts] classes, written to $::env(CLASS_OUT)"
