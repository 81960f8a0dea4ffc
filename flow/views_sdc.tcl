# mdm_top constraints without the sign-off helper

source $::env(MDM_ROOT)/flow/common.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set spef $::env(VIEW_SPEF)
set database $::env(VIEW_ODB)
set output $::env(VIEW_OUT)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "ERROR: VIEW_CORNER is $corner, one of [dict keys $corner_names] expected"
    exit 1
}

# Every path search would warn again that the asynchronous clocks share no
# period.
suppress_message STA 1010

# read the corner as sign-off does
# Libraries, database and parasitics come first, so the helper measures the
# clock arrivals on the extracted wires of this corner alone.
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $database
read_spef $spef

# read the project constraints with the helper
set ::clock_tree_built 1
puts "reading $sdc"
set ::strict_queries 1
set failed [catch {uplevel #0 [list source $sdc]} message]
set ::strict_queries 0
if {$failed} {
    puts "ERROR: constraint file $sdc: $message"
    exit 1
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# read the wires again
# Once the helper has asked for an arrival, the timer keeps the reduced net
# models that it built then, so the parasitics are read again as in sign-off.
read_spef $spef

# The late and early arrival of the rising clock edge at a register clock pin,
# in ns from the edge.
proc arrivals {pin clock} {
    set reaching [lmap found [get_property $pin clocks] {get_name $found}]
    if {$reaching ne [list $clock]} {
        error "[get_full_name $pin] is reached by clocks {$reaching}, $clock alone expected"
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set times {}
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no $side arrival of $clock at [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    return $times
}

# Split output ports by the kind of check that ends their paths on one side.
# An output delay check counts from the reference pin, but a path delay that
# ignores clock latency takes the bare budget and leaves the pin out.
proc output_groups {ports side} {
    set counted {}
    set bare {}
    foreach port $ports {
        set kinds {}
        foreach end [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
            lappend kinds [expr {[$end is_path_delay] ? "path_delay" : [$end is_output_delay] ? "output_delay" : "other"}]
        }
        set kinds [lsort -unique $kinds]
        if {$kinds eq "path_delay"} {
            lappend bare [get_full_name $port]
        } elseif {$kinds in {{} output_delay}} {
            lappend counted [get_full_name $port]
        } else {
            error "[get_full_name $port] ends its $side paths with [join $kinds { and }] checks"
        }
    }
    return [list $counted $bare]
}

# read the constraint file with continued lines joined
set stream [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream

# resolve every budget that counts from the mean register clock
# Each port delay given against a reference pin is written against the plain
# clock, with the arrival at that pin added to an input delay and taken from
# an output delay. The late arrival goes into -max and the early one into
# -min, as the timer takes them from the reference pin.
set latency_ignored 1
foreach line $lines {
    if {[regexp {^\s*set_(max|min)_delay\s} $line] && ![regexp -- {-ignore_clock_latency} $line]} {
        set latency_ignored 0
    }
}
set references {}
set body {}
set number 0
foreach line $lines {
    incr number
    set where "[file tail $sdc]:$number"
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        if {[file tail $sourced] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
            puts "ERROR: $where sources $sourced, which is not the sign-off helper"
            exit 1
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            puts "ERROR: $where: at_mean_arrival gave $clock no reference pin, so its tree is not built"
            exit 1
        }
        set pin [lindex $words $at+1]
        if {[catch {arrivals $pin $clock} times]} {
            puts "ERROR: $where: $times"
            exit 1
        }
        lassign $times late early
        dict set references $variable [list $clock $late $early]
        lappend body "# $clock budgets count from [get_full_name $pin], the register nearest the mean,"
        lappend body "# which $clock reaches [format %.4f $late] ns late and [format %.4f $early] ns early."
        puts "$clock: reference [get_full_name $pin], late [format %.4f $late] ns, early [format %.4f $early] ns"
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]
        && [dict exists $references $variable]} {
        lassign [dict get $references $variable] clock late early
        set pattern {^((?:-(?:max|min|rise|fall|add_delay)\s+)*)(-?[0-9]+(?:\.[0-9]*)?|\$\{?\w+\}?)\s+(\S.*)$}
        if {![regexp $pattern $rest -> flags delay objects]} {
            puts "ERROR: $where: cannot resolve this delay: $line"
            exit 1
        }
        # take a budget that the file computes from the value it had when read
        if {[regexp {^\$\{?(\w+)\}?$} $delay -> name]} {
            if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
                puts "ERROR: $where: \$$name is not a number after the file was read: $line"
                exit 1
            }
            set delay [set ::$name]
        }
        set sides [regexp -all -inline {max|min} $flags]
        set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            set arrival [expr {$side eq "max" ? $late : $early}]
            if {$command eq "set_input_delay"} {
                set words [concat [list $command -clock $clock -$side] $others [list [format %.4f [expr {$delay + $arrival}]]]]
                lappend body "$indent[join $words] $objects"
                continue
            }
            set ports [uplevel #0 [list subst $objects]]
            if {[catch {output_groups $ports $side} groups]} {
                puts "ERROR: $where: $groups"
                exit 1
            }
            lassign $groups counted bare
            set words [concat [list $command -clock $clock -$side] $others]
            if {![llength $bare]} {
                lappend body "$indent[join $words] [format %.4f [expr {$delay - $arrival}]] $objects"
                continue
            }
            if {!$latency_ignored} {
                puts "ERROR: $where: [join $bare] end on a path delay that may count clock latency"
                exit 1
            }
            set bare [lsort -dictionary $bare]
            set counted [lsort -dictionary $counted]
            lappend body "$indent# [join $bare {, }] end on set_${side}_delay -ignore_clock_latency, which leaves"
            lappend body "$indent# the reference pin out, so their budget stays as given."
            lappend body "$indent[join $words] [format %.4f $delay] \[get_ports {[join $bare]}\]"
            if {[llength $counted]} {
                lappend body "$indent[join $words] [format %.4f [expr {$delay - $arrival}]] \[get_ports {[join $counted]}\]"
            }
        }
        continue
    }
    set leftover [regexp -inline {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]
    foreach variable [dict keys $references] {
        if {[regexp "\\\$(\\{$variable\\}|$variable\\M)" $line]} {
            lappend leftover "\$$variable"
        }
    }
    if {[llength $leftover]} {
        puts "ERROR: $where uses [join $leftover {, }] in a form that cannot be resolved: $line"
        exit 1
    }
    lappend body $line
}
if {![dict size $references]} {
    puts "ERROR: $sdc has no budget against the mean register clock, so there is nothing to resolve"
    exit 1
}

# drop the title and trailing blank lines of the project file
if {[string match "#*" [lindex $body 0]]} {
    set body [lrange $body 1 end]
}
while {[llength $body] && [string trim [lindex $body end]] eq ""} {
    set body [lrange $body 0 end-1]
}

# write the file with its origin
set root [file normalize $::env(MDM_ROOT)]
set header [list \
    "# mdm_top constraints, mode $mode, corner $corner ([dict get $corner_names $corner])" \
    "# Generated by flow/views_sdc.tcl from [string map [list $root/ {}] [file normalize $sdc]]," \
    "# database [file normalize $database]," \
    "# parasitics [file normalize $spef]." \
    "# The port budgets are resolved against this corner's clock arrivals, so" \
    "# the file holds for this database and corner only. Do not edit it."]
set footer [list "" "# propagated clocks" \
    "# The budgets above count from the built trees, so every clock is propagated." \
    "set_propagated_clock \[all_clocks\]"]
set stream [open $output w]
puts $stream [join [concat $header $body $footer] \n]
close $stream
puts "wrote $output ([dict size $references] clocks resolved)"
