# Supply feed points for the IR-drop check

# The chip's TopMetal2 straps run east to west across the block. Each crossing
# of a chip strap with one of the block's TopMetal1 straps of the same net is
# a feed point. The chip pitch and offsets are the assumptions stated in the
# integration notes, and are passed in as CHIP_TM2_PITCH, CHIP_TM2_VDD_Y and
# CHIP_TM2_VSS_Y (um).
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(CHIP_TM2_PITCH)

# collect the full-height TopMetal1 straps of each net
set lines {}
foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set centres [lsort -real -unique $centres]
    if {[llength $centres] == 0} {
        puts "ERROR: no full-height TopMetal1 strap on $net"
        exit 1
    }

    # place a feed point at every crossing
    set points {}
    for {set y $::env(CHIP_TM2_${net}_Y)} {$y < $height} {set y [expr {$y + $pitch}]} {
        foreach x $centres {
            lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
    }
    puts "power sources: $net [llength $centres] straps, [llength $points] feed points"
    lappend lines "sources.$net = \[[join $points {, }]\]"
}

# write the TOML lines
set out [open $::env(POWER_OUT) w]
puts $out [join $lines "\n"]
close $out
