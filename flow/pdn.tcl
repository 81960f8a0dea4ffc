# mdm_top power grid

source $::env(MDM_ROOT)/flow/common.tcl

read_db $build/3_scan.odb

# connect the supplies
# The SRAM array supply VDDARRAY! is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails
# Metal1 rails meet the vertical TopMetal1 straps, which are the block's supply
# pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
    -pitch $::env(STRAP_TM1_PITCH) -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross them at a pitch that lands several on each pin segment.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend sram_masters [$master getName]
        }
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# core grid, Metal5 straps
# pdngen takes the first strap layer above the rails to run across them and
# fails its channel repair on horizontal Metal5 over horizontal rails, so the
# Metal5 straps are a second grid, built on the TopMetal1 straps of the first.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
    -pitch $::env(STRAP_M5_PITCH) -offset [expr {$::env(STRAP_M5_PITCH) / 4}]
add_pdn_stripe -grid straps -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
    -pitch $::env(STRAP_TM1_PITCH) -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

pdngen

# check the supply pins
# The grid ends at the core edge, inside the die margin, so the only supply
# pins are the TopMetal1 straps and no supply shape reaches the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set errors 0
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    puts "ERROR: $net pin shape on [[$box getTechLayer] getName]"
                    incr errors
                }
            }
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin]
                || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
                puts "ERROR: $net shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] reaches the outline"
                incr errors
            }
        }
    }
}

# check every supply pin
# Each power and ground pin must sit on its supply net, and each net must reach
# every instance through the grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr errors
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $build/reports/4_pdn.$net.rpt} message]} {
        puts "ERROR: $net grid: $message"
        incr errors
    }
}
if {$errors} {
    puts "ERROR: $errors supply connection problems"
    exit 1
}
puts "supply pins: all connected"

write_stage 4_pdn
