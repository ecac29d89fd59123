# Hold repair of comal_odc in a test mode (MODE is scan or bist; STAGE is cts,
# the default, or grt)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set mode $::env(MODE)
set stage cts
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set database [dict get {cts 5_cts grt 6_1_grt} $stage]
load_corners $build/$database.odb
set_routing
set ::clock_tree_built 1
read_sdc flow/sdc/comal_odc_$mode.sdc

# Parasitics
# After global route the repair sees the routed wires, with the capacitance
# scaled as sign-off scales it, so that what it fixes stays fixed.
if {$stage eq "grt"} {
    set_route_adjustments
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_corners ${database}_${mode}_unrepaired

# Paths between trees
# In the test modes core_clk drives all three trees through the root muxes, so
# paths that cross between clocks in functional mode, such as a Gray pointer
# into its synchronizer, get a hold check against a tree of different latency.
# The bist session repairs with the functional cycle for setup. The scan
# session comes second and only finds the shift paths that are left.
set output_paths [hold_output_paths]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -verbose
release_output_paths $output_paths

# Legalization
if {$stage eq "grt"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose
report_corners ${database}_${mode}
write_db $build/$database.odb
