# mdm_top global placement

source $::env(MDM_ROOT)/flow/common.tcl

read_db $build/4_pdn.odb
read_libraries
read_constraints

# set the routing layers
# The global-route layer adjustments are left for global routing: read here,
# they made the routability loop of the placer inflate cells and revert for
# over 20 rounds without converging.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# place the cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# stitch the scan chains by location
source $::env(MDM_ROOT)/flow/scan_stitch.tcl

# place the spare clusters, for a build that carries them from its first
# placement (SPARE_PLAN names the plan; unset, none are placed)
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    source $::env(MDM_ROOT)/flow/spare_place.tcl
}

# check and report
estimate_parasitics -placement
check_constraints 5_place
report_timing_summary 5_place
report_design_area
write_stage 5_place
