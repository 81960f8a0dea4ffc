# mdm_top slack under one constraint file

# One session reads the hand-off netlist and the SPEF of one corner with one
# constraint file, set up as in sign-off, and writes the worst setup and hold
# slack of every port and every endpoint.
foreach name {TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set corner $::env(TIMING_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "ERROR: TIMING_CORNER is $corner, one of [dict keys $corner_names] expected"
    exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)

# Every path search would warn again that the asynchronous clocks share no
# period.
suppress_message STA 1010

# read the netlist, its cells and the corner's parasitics
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design mdm_top
read_spef $spef

# read the constraints with the tree built
set ::clock_tree_built 1
puts "reading $sdc"
if {[catch {uplevel #0 [list source $sdc]} message]} {
    puts "ERROR: constraint file $sdc: $message"
    exit 1
}
set clock_ports {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# The worst slack of a set of paths in ns, or - where none is constrained.
proc worst {side args} {
    set found ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [$end slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return [expr {$found eq "" ? "-" : [format %.6f [sta::time_sta_ui $found]]}]
}

# write the ports
set stream [open $::env(TIMING_OUT).tmp w]
puts $stream "# sdc $sdc"
puts $stream "# corner $corner"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $stream [join [list port $name $direction [worst max $side $port] [worst min $side $port]] \t]
    incr ports
}
puts "ports: $ports timed"

# write every endpoint
set endpoints {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $endpoints $name $side] || $slack < [dict get $endpoints $name $side]} {
            dict set endpoints $name $side $slack
        }
    }
}
dict for {name sides} $endpoints {
    set values [lmap side {max min} {
        expr {[dict exists $sides $side] ? [format %.6f [dict get $sides $side]] : "-"}
    }]
    puts $stream [join [list endpoint $name {*}$values] \t]
}
puts "endpoints: [dict size $endpoints] timed"
puts $stream "# end [expr {$ports + [dict size $endpoints]}]"
close $stream
file rename -force $::env(TIMING_OUT).tmp $::env(TIMING_OUT)
puts "wrote $::env(TIMING_OUT)"
