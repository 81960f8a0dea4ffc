# Clock latency at every sink

# One session reads one database in one mode at one corner, so no corner's
# library can lend its delays to another. It writes one line per register or
# SRAM clock pin: clock, pin, kind, the late arrival of the rising edge, and
# the leaf driver with its distance from the pin.
foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_OUT CLOCK_PARASITICS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    puts "ERROR: unknown corner $corner"
    exit 1
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# read the design and this corner's libraries
read_db $::env(CLOCK_DB)
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
            read_liberty -corner $corner $sram_dir/lib/[$master getName]_$sram_suffix.lib
        }
    }
}
read_sdc $::env(CLOCK_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
    set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
}

# count the SRAM clock pins in the database
# The macro views declare A_CLK and B_CLK as signal pins, so they are found
# by name and every one must show up below as a sink.
set block [ord::get_db_block]
set sram_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            incr sram_clock_pins
        }
    }
}

# annotate the wires
# Clocks are propagated first, because estimates leave out the nets of ideal
# clocks.
set_propagated_clock [all_clocks]
switch $::env(CLOCK_PARASITICS) {
    spef {
        read_spef -corner $corner $::env(CLOCK_SPEF)
        set parasitics "extracted, [file tail $::env(CLOCK_SPEF)] read at corner $corner"
    }
    global_routing {
        if {![grt::have_routes]} {
            puts "ERROR: the database holds no global routes to estimate from"
            exit 1
        }
        estimate_parasitics -global_routing
        set parasitics "global-route estimates"
    }
    placement {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
    default {
        puts "ERROR: unknown parasitics source $::env(CLOCK_PARASITICS)"
        exit 1
    }
}

# check that every clock net carries parasitics
# A clock net without them would be timed on its pin loads alone and look
# fast. Drivers of unused SRAM outputs and ports carry none and are counted
# only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR: no parasitic annotation report"
    exit 1
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_clock_nets {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {($pin ne "" && [llength [get_property $pin clocks]]) || ($pin eq "" && $name in $clock_ports)} {
        lappend bare_clock_nets $name
    }
}
puts "parasitics: $parasitics, $unannotated drivers without parasitics, [llength $bare_clock_nets] of them on clock nets"

# plant a late sink
# Two delay cells go in front of one SRAM clock pin of clk_core after the
# wires are annotated, so their own short nets carry pin loads only. The
# sink then ends about 1.2 ns late at the slow corner, which must fail
# skew.
set planted ""
if {[info exists ::env(CLOCK_BROKEN)] && $::env(CLOCK_BROKEN) ne ""} {
    set inst [$block findInst $::env(CLOCK_BROKEN)]
    if {$inst eq "NULL" || [set sink [$inst findITerm A_CLK]] eq "NULL" || [$sink getNet] eq "NULL"} {
        puts "ERROR: no clock pin A_CLK on $::env(CLOCK_BROKEN) to delay"
        exit 1
    }
    set box [$inst getBBox]
    set source_net [$sink getNet]
    set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    foreach index {0 1} {
        set cell [odb::dbInst_create $block $delay_master clock_report_delay_$index]
        set net [odb::dbNet_create $block clock_report_delay_${index}_x]
        $sink disconnect
        [$cell findITerm A] connect $source_net
        [$cell findITerm X] connect $net
        $sink connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set source_net $net
    }
    set planted "[$inst getName]/A_CLK"
    puts "broken: two sg13g2_dlygate4sd3_1 in front of $planted"
}

set dbu [$block getDbUnitsPerMicron]
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# find the leaf driver of a sink and its distance
# The distance is Manhattan, from the driver's cell centre to the sink's
# cell centre. An SRAM is measured to its clock pin instead, since the
# macro's centre lies hundreds of um from it.
proc leaf_of {pin kind} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {- -}
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
            set from [box_centre [[$other getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set from [box_centre [$bterm getBBox]]
        }
    }
    if {$driver eq ""} {
        return {- -}
    }
    if {$kind eq "sram"} {
        set to [lrange [$iterm getAvgXY] 1 2]
    } else {
        set to [box_centre [[$iterm getInst] getBBox]]
    }
    set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}]
    return [list $driver [format %.2f $distance]]
}

# write one line per clock sink
# An SRAM clock pin is a sink like any register clock pin, so it is listed
# with the registers and judged with them. A spare flop has its clock pin on
# a tie cell, so it is on no tree and is only counted.
set stream [open $::env(CLOCK_OUT) w]
puts $stream "# parasitics $::env(CLOCK_PARASITICS) $parasitics"
puts $stream "# sram_clock_pins $sram_clock_pins"
puts $stream "# bare_clock_nets [llength $bare_clock_nets] [lrange $bare_clock_nets 0 4]"
if {$planted ne ""} {
    puts $stream "# planted $planted"
}
set count 0
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "sram" : "register"}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [string match spare_* [get_full_name $pin]]} {
        incr spare_clock_pins
        continue
    }
    lassign [leaf_of $pin $kind] driver distance
    if {[llength $clocks] == 0} {
        puts $stream "-\t[get_full_name $pin]\t$kind\t-\t$driver\t$distance"
        incr count
        continue
    }
    foreach clock $clocks {
        set arrival [get_property $pin arrival_max_rise]
        puts $stream "[get_name $clock]\t[get_full_name $pin]\t$kind\t[format %.4f $arrival]\t$driver\t$distance"
        incr count
    }
}
puts $stream "# spare_clock_pins $spare_clock_pins"
puts $stream "# end $count"
close $stream
puts "clock report: $count sink lines at $corner in [file tail $::env(CLOCK_SDC)], $parasitics"
