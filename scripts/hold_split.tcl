# Hold buffers and the endpoints they serve

foreach name {HOLD_DB HOLD_SDC HOLD_OUT HOLD_PATTERN HOLD_PARASITICS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pattern $::env(HOLD_PATTERN)

# read the design at the fast corner
read_db $::env(HOLD_DB)
define_corners fast
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty -corner fast $sram_dir/lib/[$master getName]_fast_1p32V_m55C.lib
        }
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rename one clock-tree buffer as a hold buffer
# A leaf buffer of a clock tree takes the next free hold-buffer name, so the
# check below must refuse it.
set planted ""
if {[info exists ::env(HOLD_BROKEN)] && $::env(HOLD_BROKEN) eq "1"} {
    set last 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number > $last} {
            set last $number
        }
    }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [regexp $pattern [$inst getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                set planted [$inst getName]
                break
            }
        }
        if {$planted ne ""} {
            set new_name hold[expr {$last + 1}]
            $inst rename $new_name
            puts "broken: clock-tree buffer $planted renamed $new_name"
            set planted "$planted $new_name"
            break
        }
    }
    if {$planted eq ""} {
        puts "ERROR: no clock-tree buffer found to rename"
        exit 1
    }
}

# time both modes
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
switch $::env(HOLD_PARASITICS) {
    spef {
        read_spef -corner fast $::env(HOLD_SPEF)
        set parasitics "extracted, [file tail $::env(HOLD_SPEF)] read at corner fast"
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
        puts "ERROR: unknown parasitics source $::env(HOLD_PARASITICS)"
        exit 1
    }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR: no parasitic annotation report"
    exit 1
}
puts "parasitics: $parasitics, $unannotated drivers without parasitics"

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Endpoints reached from a net through combinational cells: register and
# macro inputs and output ports. The cone is searched whole, since a buffer
# that reaches an SRAM pin anywhere counts as SRAM pin. A clock pin ends the
# search as a kind of its own, so that a path through a clock mux select
# never reaches the SRAM clock pins as SRAM pins.
proc endpoints {net} {
    set found [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 50000} {
            return [list overflow]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found port 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match *CLK $pin] && ([$master isBlock] || [$master isSequential])} {
                dict set found clock 1
            } elseif {[$master isBlock]} {
                dict set found sram 1
            } elseif {[$master isSequential]} {
                dict set found [expr {$pin eq "SCD" ? "scan" : "register"}] 1
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort [dict keys $found]]
}

# add up the standard cells and the hold buffers
# This count is kept apart from the classification below, so that the split
# can be held to it. Spare cells and their ties are counted on their own and
# left out of both, because they serve no function until a later change.
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set others [dict create]
set spares [dict create spare 0 delay 0 buffer 0 tie 0]
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        if {$name in {sg13g2_tielo sg13g2_tiehi}} {
            dict incr spares tie
        } else {
            dict incr spares spare
            if {[string match sg13g2_dlygate* $name]} {
                dict incr spares delay
            } elseif {[string match sg13g2_buf_* $name]} {
                dict incr spares buffer
            }
        }
        set spare_area [expr {$spare_area + [area_of $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp $pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area_of $master]}]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $name]} {
        regsub {[_0-9]+$} [$inst getName] "" prefix
        set kind [expr {[string match sg13g2_dlygate* $name] ? "delay" : "buffer"}]
        dict incr others [list $kind $prefix]
    }
}

# classify each hold buffer
# Each line holds name, master, area, endpoint kinds, launch and capture
# clock, network and function. The buffer's cause is left to the caller.
set stream [open $::env(HOLD_OUT) w]
puts $stream "# parasitics $::env(HOLD_PARASITICS) $parasitics, $unannotated drivers without parasitics"
puts $stream "# pattern $pattern"
if {$planted ne ""} {
    puts $stream "# planted $planted"
}
set count 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set library_cell [get_lib_cells -quiet */[$master getName]]
    set function "other"
    if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
        set function "buffer"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    set kinds {}
    set network -
    set launch -
    set capture -
    if {$output ne ""} {
        set kinds [endpoints [$output getNet]]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set network [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
        set path_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
        if {[llength $path_ends]} {
            set path_end [lindex $path_ends 0]
            set start_clock [get_property $path_end startpoint_clock]
            set end_clock [get_property $path_end endpoint_clock]
            if {$start_clock ne "" && $start_clock ne "NULL"} {
                set launch [get_name $start_clock]
            }
            if {$end_clock ne "" && $end_clock ne "NULL"} {
                set capture [get_name $end_clock]
            }
        }
    }
    puts $stream [join [list hold [$inst getName] [$master getName] [format %.4f [area_of $master]] \
                            [expr {[llength $kinds] ? [join $kinds ,] : "-"}] $launch $capture $network $function] \t]
    incr count
}
dict for {key number} $others {
    puts $stream [join [list other {*}$key $number] \t]
}
puts $stream [join [list total $hold_count [format %.4f $hold_area]] \t]
puts $stream [join [list cells [format %.4f $cell_area]] \t]
puts $stream [join [list spare {*}[dict values $spares] [format %.4f $spare_area]] \t]
puts $stream "# end $count"
close $stream
puts "hold split: $count hold buffers, standard-cell area [format %.1f $cell_area] um2,\
    [dict get $spares spare] spare and [dict get $spares tie] tie cells left out"
