# Hold repair of comal_odc in a test mode (MODE is scan or bist)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set mode $::env(MODE)
load_corners $build/5_cts.odb
set_routing
set ::clock_tree_built 1
read_sdc flow/sdc/comal_odc_$mode.sdc
estimate_parasitics -placement
report_corners 5_3_${mode}_unrepaired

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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 5_3_$mode
write_db $build/5_cts.odb
