# mdm_top floorplan

source $::env(MDM_ROOT)/flow/common.tcl

# read the netlist
read_views
read_verilog $build/1_synth.v
link_design mdm_top

# split the tie cells, then drop the synthesis buffers
# One tie cell per load keeps the ties beside their flops; it must come before
# remove_buffers, which would otherwise leave a tie driving many outputs.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# size the core
# The core is a 3:2 rectangle, west and east the short edges, holding cells and
# macros at the utilization target, unless FIXED_CORE_SIZE gives its width and
# height. Its origin is the core's south-west corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
if {[info exists ::env(FIXED_CORE_SIZE)] && $::env(FIXED_CORE_SIZE) ne ""} {
    # A speed grade takes an earlier release's core as fixed values, so the
    # outline, macro places and pins repeat whatever its netlist's area.
    # Take the width and height as counts of sites and rows times their
    # pitch, the same products as a sized core, so pins that fall between two
    # tracks round the same way.
    lassign $::env(FIXED_CORE_SIZE) fixed_width fixed_height
    if {abs($fixed_width / $site_width - round($fixed_width / $site_width)) > 1e-6
        || abs($fixed_height / $row_height - round($fixed_height / $row_height)) > 1e-6} {
        puts "ERROR: fixed core $fixed_width x $fixed_height um is not whole sites and rows"
        exit 1
    }
    set core_width [expr {round($fixed_width / $site_width) * $site_width}]
    set core_height [expr {round($fixed_height / $row_height) * $row_height}]
    puts "core fixed at $core_width x $core_height um"
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_width [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $::env(CORE_ASPECT) / $row_height) * $row_height}]
}
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# size the die
# The die margin keeps the rails, straps, vias and macro grids inside the
# outline, so a neighbour can abut it. The core must start on a site and a
# row of the die's grid, so the margin is rounded up to a whole site in x and
# a whole row in y. Positions below are in core coordinates and are shifted
# by the margin where they are applied.
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "die %.2f x %.2f um, margin %.2f um in x and %.2f um in y, area %.0f um2, aspect %.4f" \
          $die_width $die_height $margin_x $margin_y [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
    -site CoreSite
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[$core xMin] != round($margin_x * $dbu) || [$core yMin] != round($margin_y * $dbu)
    || [$core dx] != round($core_width * $dbu) || [$core dy] != round($core_height * $dbu)} {
    puts "ERROR: core is [$core xMin] [$core yMin] [$core xMax] [$core yMax] in database units, not as sized"
    exit 1
}

# make tracks on the cells' grid
# The platform's Metal1 to Metal5 tracks miss the cell pins; 0.48 um in x and
# 0.42 um in y match them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# find the macros
# Each macro is found by its master and the instance name of its wrapper,
# with any generate blocks between the wrapper and u_macro.
proc find_macro {wrapper master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "^${wrapper}(\[./\]\\w+)*\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "ERROR: expected one $master_name in $wrapper, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

set fft_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [dict create]
foreach {name master} [list fft0_ping $fft_master fft0_pong $fft_master \
                           fft1_ping $fft_master fft1_pong $fft_master \
                           slot_table $fft_master hop_table RM_IHPSG13_1P_256x16_c2_bm_bist \
                           telemetry_buf RM_IHPSG13_2P_512x32_c2_bm_bist \
                           rx_log RM_IHPSG13_2P_256x32_c2_bm_bist] {
    dict set macros $name [find_macro $name $master]
}

proc macro_size {name} {
    set master [[dict get $::macros $name] getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# place the macros
# Pins sit on the bottom edge of every macro (R0), so a macro on the north edge
# stays R0 and one on the south edge is mirrored (MX) to face its pins into the
# core. The FFT stacks face each other across their channel.
proc snap {value} {
    return [expr {round($value / 0.48) * 0.48}]
}
proc put_macro {name x y orient} {
    set inst [dict get $::macros $name]
    $inst setOrient $orient
    $inst setLocation [expr {round(($x + $::margin_x) * $::dbu)}] [expr {round(($y + $::margin_y) * $::dbu)}]
    $inst setPlacementStatus FIRM
    dict set ::orients $name $orient
    puts [format "%-14s %-32s %9.2f %9.2f %s" $name [[$inst getMaster] getName] $x $y $orient]
}

lassign [macro_size fft0_ping] fft_width fft_height
set stack_x [snap $::env(FFT_STACK_X)]
set channel $::env(FFT_CHANNEL)
put_macro fft0_ping $stack_x [expr {$core_height - $fft_height}] R0
put_macro fft0_pong $stack_x [expr {$core_height - 2 * $fft_height - $channel}] MX
put_macro fft1_ping $stack_x 0 MX
put_macro fft1_pong $stack_x [expr {$fft_height + $channel}] R0

set table_x [snap [expr {$stack_x + $fft_width + $::env(TABLE_GAP)}]]
lassign [macro_size slot_table] slot_width slot_height
lassign [macro_size hop_table] hop_width hop_height
put_macro slot_table $table_x [expr {$core_height - $slot_height}] R0
put_macro hop_table $table_x 0 MX

lassign [macro_size telemetry_buf] telemetry_width telemetry_height
lassign [macro_size rx_log] rx_width rx_height
put_macro telemetry_buf [expr {$core_width - $telemetry_width}] [expr {$core_height - $telemetry_height}] R0
put_macro rx_log [expr {$core_width - $rx_width}] 0 MX

# check the macros
# Every macro must lie in the core, on the manufacturing grid, in its planned
# orientation and clear of the others.
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set errors 0
dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: macro $name lies outside the core"
        incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "ERROR: macro $name is off the manufacturing grid"
        incr errors
    }
    if {[$inst getOrient] ne [dict get $orients $name]} {
        puts "ERROR: macro $name is [$inst getOrient], planned [dict get $orients $name]"
        incr errors
    }
    dict for {other other_inst} $macros {
        if {$other ne $name && [string compare $name $other] < 0} {
            set other_box [$other_inst getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "ERROR: macros $name and $other overlap"
                incr errors
            }
        }
    }
}
if {$errors} {
    puts "ERROR: $errors illegal macro placements"
    exit 1
}

# cut the rows and block the halos
# Rows are cut at the channel halo; placement blockages widen every other face
# to the full halo.
cut_rows -halo_width_x $::env(CHANNEL_HALO) -halo_width_y $::env(CHANNEL_HALO)
set halo $::env(MACRO_HALO)
set channel_halo $::env(CHANNEL_HALO)
set channel_faces {fft0_ping south fft0_pong north fft1_ping north fft1_pong south}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set reach [dict create west $halo east $halo south $halo north $halo]
    foreach {macro face} $channel_faces {
        if {$macro eq $name} {
            dict set reach $face $channel_halo
        }
    }
    set x1 [expr {max([$core xMin], [$box xMin] - round([dict get $reach west] * $dbu))}]
    set y1 [expr {max([$core yMin], [$box yMin] - round([dict get $reach south] * $dbu))}]
    set x2 [expr {min([$core xMax], [$box xMax] + round([dict get $reach east] * $dbu))}]
    set y2 [expr {min([$core yMax], [$box yMax] + round([dict get $reach north] * $dbu))}]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst]
    puts [format "halo %-14s %9.2f %9.2f %9.2f %9.2f" $name \
              [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
              [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# read the pin order
proc span_bound {name side end} {
    global macros dbu halo core_width core_height
    if {$name eq "core"} {
        if {$end eq "from"} {
            return 0.0
        }
        return [expr {$side eq "south" || $side eq "north" ? $core_width : $core_height}]
    }
    set box [[dict get $macros $name] getBBox]
    if {$side eq "south" || $side eq "north"} {
        set low [expr {[$box xMin] / double($dbu) - $::margin_x}]
        set high [expr {[$box xMax] / double($dbu) - $::margin_x}]
    } else {
        set low [expr {[$box yMin] / double($dbu) - $::margin_y}]
        set high [expr {[$box yMax] / double($dbu) - $::margin_y}]
    }
    return [expr {$end eq "from" ? $high + $halo : $low - $halo}]
}

proc expand_bus {token} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> base first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$base\[$bit\]"
        }
        return $names
    }
    return [list $token]
}

set sides {}
set stream [open $::env(PIN_ORDER)]
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "edge"} {
        lassign $line -> side layer from to
        dict set sides $side [dict create layer $layer from [span_bound $from $side from] \
                                   to [span_bound $to $side to] pins {}]
        continue
    }
    foreach token $line {
        set anchor ""
        if {[regexp {^(.+)@centre([+-][\d.]+)?$} $token -> token offset]} {
            set centre [expr {$side eq "south" || $side eq "north" ? $core_width / 2 : $core_height / 2}]
            set anchor [expr {$centre + ($offset eq "" ? 0 : $offset)}]
        }
        foreach name [expand_bus $token] {
            dict with sides $side {
                lappend pins [list $name $anchor]
            }
        }
    }
}
close $stream

# keep south and north pins clear of the supply straps
# The Metal1 rails meet every TopMetal1 strap (one every half strap pitch) in
# a via stack, which reaches the edge rows, so a Metal2 pin under a strap
# would crowd its via stack. Such a pin moves to the nearer side of the strap.
# Strap positions count from the core's west edge.
set strap_step [expr {$::env(STRAP_TM1_PITCH) / 2.0}]
set strap_first [expr {$::env(STRAP_TM1_PITCH) / 4.0}]
set strap_clearance [expr {$::env(STRAP_TM1_WIDTH) / 2.0 + 1.0}]
proc clear_of_straps {x} {
    global strap_step strap_first strap_clearance
    set centre [expr {$strap_first + round(($x - $strap_first) / $strap_step) * $strap_step}]
    set offset [expr {$x - $centre}]
    if {abs($offset) >= $strap_clearance} {
        return [expr {round($x / 0.48) * 0.48}]
    }
    if {$offset >= 0} {
        return [expr {ceil(($centre + $strap_clearance) / 0.48) * 0.48}]
    }
    return [expr {floor(($centre - $strap_clearance) / 0.48) * 0.48}]
}

# place the pins
# Fixed pins split an edge into segments, and the pins between them are spread
# evenly, each on a routing track.
set placed {}
dict for {side spec} $sides {
    set layer [dict get $spec layer]
    set pins [dict get $spec pins]
    set marks [list [list -1 [dict get $spec from]]]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set anchor [lindex $pins $index 1]
        if {$anchor ne ""} {
            lappend marks [list $index $anchor]
        }
    }
    lappend marks [list [llength $pins] [dict get $spec to]]
    set positions {}
    for {set mark 0} {$mark < [llength $marks] - 1} {incr mark} {
        lassign [lindex $marks $mark] first start
        lassign [lindex $marks [expr {$mark + 1}]] last end
        set count [expr {$last - $first - 1}]
        set pitch [expr {($end - $start) / ($count + 1)}]
        if {$first >= 0} {
            lappend positions $start
        }
        for {set step 1} {$step <= $count} {incr step} {
            lappend positions [expr {$start + $step * $pitch}]
        }
    }
    foreach pin $pins position $positions {
        set name [lindex $pin 0]
        if {[llength [get_ports -quiet $name]] != 1} {
            puts "ERROR: pin order names $name, which is not a port"
            exit 1
        }
        if {$side eq "west" || $side eq "east"} {
            set y [expr {round(($position + $margin_y) / 0.42) * 0.42}]
            set x [expr {$side eq "west" ? 0.0 : $die_width}]
            set size {1.0 0.3}
        } else {
            set x [expr {[clear_of_straps $position] + $margin_x}]
            set y [expr {$side eq "south" ? 0.0 : $die_height}]
            set size {0.3 1.0}
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary -placed_status
        lappend placed $name
    }
}
set unplaced {}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        lappend unplaced [get_name $port]
    }
}
if {[llength $unplaced]} {
    puts "ERROR: ports missing from the pin order: $unplaced"
    exit 1
}
puts "placed [llength $placed] pins"

write_stage 2_floorplan
