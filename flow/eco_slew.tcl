# mdm_top ECO: slew on the routed database

source $::env(MDM_ROOT)/flow/eco_common.tcl

read_db $build/12_final.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
eco_routing_setup

# read the wires extracted after the timing ECO
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/12_final.$corner.spef
}
report_check_types -max_slew -violators

# find the drivers of the input pins over their slew limit
# The timing ECO repairs slew on wire-load estimates and then moves cells
# and routes their nets again, so a weak driver of a long net can end over
# the limit of the pin that it drives. Each such driver gets a buffer next
# to it, which takes the long wire.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set nets [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
}

# leave the database as it is when nothing is over
if {[dict size $nets] == 0} {
    puts "ECO: no input pin over its slew limit"
    exit 0
}

# buffer each net at its driver
set start [eco_snapshot]
remove_fillers
global_route -start_incremental
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
dict for {name net} $nets {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        puts "ERROR: net $name over its slew limit has no driver pin"
        exit 1
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "ECO: buffered $name at [get_full_name $driver]"
    incr count
}
eco_legalize $start

# route the touched nets again
eco_route 12_slew [eco_touched_nets $start]
eco_summary $start

# Write the database in place and drop what was taken from the one before,
# so that the back end extracts and writes them again.
write_db $build/12_final.odb
foreach name {12_final.spef 12_final.slow.spef 12_final.fast.spef 12_final.def 12_final.v 12_final.gds} {
    file delete $build/$name
}
puts "ECO: wrote $build/12_final.odb with $count buffers"
