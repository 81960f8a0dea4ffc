# mdm_top hand-off views

source $::env(MDM_ROOT)/flow/common.tcl

set view $::env(VIEW)
set output $::env(VIEW_OUT)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Some writers only warn when they have nothing to write, so each view is
# looked at before the session ends.
proc finish {output {note ""}} {
    if {![file exists $output] || [file size $output] == 0} {
        puts "ERROR: $output was not written"
        exit 1
    }
    puts "wrote $output ([file size $output] bytes)$note"
    exit
}

# abstract
if {$view eq "lef"} {
    write_abstract_lef $output
    finish $output
}

# netlists
if {$view eq "netlist"} {
    write_verilog $output
    finish $output
}
if {$view eq "pg_netlist"} {
    write_verilog -include_pwr_gnd $output
    finish $output
}

# pin positions
# West and east pins are listed from south to north, south and north pins
# from west to east, as in the pin order file.
if {$view eq "pins"} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create west {} east {} south {} north {}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        set boxes [join [lmap bpin $bpins {$bpin getBoxes}]]
        if {[llength $bpins] != 1 || [llength $boxes] != 1 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
            puts "ERROR: port $name has [llength $boxes] pin shapes, one placed shape expected"
            exit 1
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        dict lappend found $edge [list $along $name [string tolower [$bterm getIoType]] \
                                      [[$box getTechLayer] getName] \
                                      [format %.3f [expr {double($x) / $dbu}]] \
                                      [format %.3f [expr {double($y) / $dbu}]]]
    }
    set stream [open $output w]
    puts $stream "port,direction,edge,layer,x_um,y_um"
    dict for {edge pins} $found {
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin along name direction layer x y
            puts $stream [join [list $name $direction $edge $layer $x $y] ,]
        }
        puts "$edge: [llength $pins] pins"
    }
    close $stream
    finish $output
}

# corner of a parasitics or timing view
set corner $::env(VIEW_CORNER)
set corners {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $corners $corner]} {
    puts "ERROR: VIEW_CORNER is $corner, one of [dict keys $corners] expected"
    exit 1
}

# parasitics
# The platform's extraction rules hold one nominal set. The kit's minimum and
# maximum rule sets differ from it by about 12% in capacitance, so ground and
# coupling capacitance are scaled by 1.12 at the slow corner and by 0.88 at
# the fast one, as in the sign-off timing. Resistance stays nominal.
if {$view eq "spef"} {
    # extract and scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set scale [dict get $corners $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $output
    finish $output ", capacitance scaled by $scale"
}

if {$view ne "liberty"} {
    puts "ERROR: VIEW is $view, one of lef netlist pg_netlist pins spef liberty expected"
    exit 1
}

# corner libraries
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
    read_liberty $lib
}

# parasitics of the corner
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
}

# constraints of the mode with the tree built
# The SDC's driving cells are left out. write_timing_model would count the
# driver of each clock port into every arc, and the chip times its own
# drivers into these pins.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
set sdc $::env(VIEW_SDC)
puts "reading $sdc without set_driving_cell"
set ::strict_queries 1
set failed [catch {read_sdc $sdc} message]
set ::strict_queries 0
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell
if {$failed} {
    puts "ERROR: constraint file $sdc: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# leave scan_en free in mode shift
# The chip times its scan enable tree into the block, so scan_en needs setup
# and hold arcs against clk_scan, which the case analysis of mode shift would
# remove. test_mode keeps its case analysis, so clk_scan still clocks every
# register.
set mode $::env(VIEW_MODE)
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "scan_en left free"
} elseif {$mode ne "func"} {
    puts "ERROR: VIEW_MODE is $mode, func or shift expected"
    exit 1
}

# estimate or check the wires
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "WARNING: no SPEF given, so the wires are estimated from placement. This model is for a test and is no hand-off view."
} else {
    # Drivers without a load, such as the dummy loads of a clock tree and
    # unread SRAM outputs, have no wire and are left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set missing {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
            continue
        }
        set pin [string trim $line]
        if {$pin eq ""} {
            continue
        }
        if {$section eq ""} {
            puts "ERROR: unexpected line in the annotation report: $line"
            exit 1
        }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net in {"" NULL}} {
            set loads 0
        } else {
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        if {$section ne "unannotated" || $loads > 0} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        puts "ERROR: $spef leaves [llength $missing] drivers without parasitics, such as [lrange $missing 0 9]"
        exit 1
    }
    puts "parasitics: each driver with a net is annotated"
}

# timing model
# The functional models keep the library names of the first hand-off.
set library mdm_top_[dict get $corner_names $corner]
if {$mode eq "shift"} {
    set library mdm_top_shift_[dict get $corner_names $corner]
}
write_timing_model -library_name $library -cell_name mdm_top $output
finish $output
