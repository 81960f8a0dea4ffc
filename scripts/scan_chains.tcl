# Scan chains traced in a database
# Environment: SCAN_DB (database to read), SCAN_OUT (folder for netlist.v and chains.txt), with the flow's settings.

foreach name {SCAN_DB SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
source [file dirname [file normalize [info script]]]/../flow/common.tcl

# read the design
read_views
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out

# find the scan pins in the Liberty test cells
# The scan data pins are marked only inside each cell's test_cell group,
# which the timer does not keep, so the file is read as text.
set liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stream [open $liberty]
set scan_in_pin [dict create]
set scan_out_pin [dict create]
set cell ""
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {signal_type\s*:\s*"?(test_scan_in|test_scan_out)"?\s*;} $line -> kind]} {
        if {$kind eq "test_scan_in"} {
            dict set scan_in_pin $cell $pin
        } else {
            dict set scan_out_pin $cell $pin
        }
    }
}
close $stream
if {[dict size $scan_in_pin] == 0} {
    puts "ERROR: no scan cells in $liberty"
    exit 1
}
puts "scan cells: [lsort [dict keys $scan_in_pin]]"

# find the buffers and delay cells
set buffers [dict create]
foreach lib_cell [get_lib_cells *] {
    if {[$lib_cell is_buffer]} {
        dict set buffers [$lib_cell name] 1
    }
}

# Collect the input pins and output ports that a net reaches through
# buffers and delay cells.
proc loads_through_buffers {net} {
    global buffers
    set loads {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![dict exists $buffers [[$inst getMaster] getName]]} {
                lappend loads $iterm
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return $loads
}

# Keep the scan inputs and scan_out ports among those loads.
proc scan_loads {net} {
    global scan_in_pin
    set found {}
    foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
            if {[string match {scan_out\[*} [$load getName]]} {
                lappend found $load
            }
            continue
        }
        set master [[$load getInst] getMaster]
        if {[dict exists $scan_in_pin [$master getName]]
            && [[$load getMTerm] getName] eq [dict get $scan_in_pin [$master getName]]} {
            lappend found $load
        }
    }
    return $found
}

proc describe {load} {
    if {[string match *dbBTerm* $load]} {
        return "port [$load getName]"
    }
    return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# find each flop's functional tree
# The clock pin is traced back through gates and buffers to the clock mux at
# the root of its tree.
set tree_of_mux {u_clkmux_core clk_core u_clkmux_host hclk u_clkmux_adc clk_adc}

proc clock_tree {iterm} {
    global tree_of_mux
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(u_clkmux_\w+)[./]} [$inst getName] -> mux] && [dict exists $tree_of_mux $mux]} {
            return [dict get $tree_of_mux $mux]
        }
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set errors 0
proc fail {text} {
    global errors
    puts "ERROR: $text"
    incr errors
}

# list the scan flops
# Spare flops, whose clock pin is on a tie cell, are on no chain and are
# counted apart.
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_in_pin [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {[regexp {^spare_\d+_flop_\d+$} [$inst getName]] && $clock ne "NULL"} {
        set tied 0
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {$tied} {
            incr spare_flops
            continue
        }
    }
    dict set scan_flops [$inst getName] $inst
}
puts "[dict size $scan_flops] scan flops, $spare_flops spare flops with a tied clock left out"

# find the synchronizer stages
# The synchronizer wrappers name their first register sync_stage1_q. The
# second stage is the flop that its output reaches at D in the same wrapper
# instance, whatever name synthesis gave it.
set stage [dict create]
dict for {name inst} $scan_flops {
    if {![regexp {^(.+)\.sync_stage1_q(\$.*)?$} $name -> wrapper]} {
        continue
    }
    dict set stage $name sync1
    set second {}
    foreach load [loads_through_buffers [[$inst findITerm Q] getNet]] {
        if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D"
            && [string first "$wrapper." [[$load getInst] getName]] == 0} {
            lappend second [[$load getInst] getName]
        }
    }
    if {[llength $second] != 1} {
        fail "$name feeds [llength $second] second stages in $wrapper"
        continue
    }
    dict set stage [lindex $second 0] sync2
}
dict for {name inst} $scan_flops {
    if {[regexp {\.sync_stage2_q(\$.*)?$} $name] && ![dict exists $stage $name]} {
        fail "$name is not fed by a first stage"
    }
}
set first_stages [llength [lsearch -all [dict values $stage] sync1]]
puts "$first_stages synchronizers"
if {$first_stages == 0} {
    fail "no synchronizer stages found"
}

# trace each chain from scan_in to scan_out
set chain_file $out/chains.txt
set stream [open $chain_file w]
puts $stream "# chain position instance tree stage"
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr chains
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set flops {}
    set ending ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set from [expr {[llength $flops] ? "[lindex $flops end]/Q" : "scan_in\[$chain\]"}]
            set names [lmap load $loads {describe $load}]
            fail "chain $chain: $from reaches [llength $loads] scan inputs or ports ([join [lrange $names 0 3] {, }])"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ending [$load getName]
            break
        }
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
            fail "chain $chain: $name is reached a second time, first on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        lappend flops $name
        set output [$inst findITerm [dict get $scan_out_pin [[$inst getMaster] getName]]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: $name/[[$output getMTerm] getName] is not connected"
            break
        }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $ending, not scan_out\[$chain\]"
    }

    # write the chain with each flop's tree
    set trees [dict create]
    set position 0
    foreach name $flops {
        set tree [clock_tree [[dict get $scan_flops $name] findITerm CLK]]
        if {$tree eq ""} {
            fail "no functional clock tree reaches $name"
            set tree none
        }
        dict incr trees $tree
        set role [expr {[dict exists $stage $name] ? " [dict get $stage $name]" : ""}]
        puts $stream "$chain $position $name $tree$role"
        incr position
    }
    puts [format "chain %2d  %4d flops  %-24s ends on %s" $chain [llength $flops] \
              [join [lmap {tree count} $trees {string cat $tree ":" $count}] " "] \
              [expr {$ending eq "" ? "nothing" : $ending}]]
}
close $stream

# every scan flop must be on a chain
set off_chain {}
dict for {name inst} $scan_flops {
    if {![dict exists $on_chain $name]} {
        lappend off_chain $name
    }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops are on no chain ([join [lrange $off_chain 0 4] {, }])"
}

# write the netlist
write_verilog $out/netlist.v
puts "wrote $out/netlist.v and $chain_file"

if {$errors} {
    puts "ERROR: $errors problems in the scan chains"
    exit 1
}
puts "[dict size $on_chain] scan flops on $chains chains"
