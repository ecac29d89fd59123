# Routing of comal_odc up to detailed routing: global route, antennas and decap

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/5_cts.odb
set_routing
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_sdc

# Global route
# Metal2 carries most pin access and is kept light, which halves the detailed
# routing time here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -congestion_report_file $reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_1_grt_unrepaired

# Output paths
# The delay chains ahead of the output pads are sized against the forwarded
# clock at one corner at a time. With both corners loaded its latency mixes
# them, and repair would see false misses there, so the path from each output
# register to its pad is held as it is.
set output_paths [hold_output_paths]

# Repair with global-route parasitics
# Wires found by the router are longer than placement estimated, so slew and
# setup are repaired again here, then hold at the fast corner. The slew margin
# covers the SRAM inputs, whose limit is 20% lower at the typical corner than
# at the slow one, and the typical corner is not loaded here.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

# Removing a chain leaves nets whose global routes no longer join, so the
# estimate falls back to placement while the router rejoins them.
estimate_parasitics -placement
global_route -start_incremental
remove_buffer_chains
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_chains.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt
release_output_paths $output_paths
estimate_parasitics -global_routing
report_corners 6_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_electrical.rpt

# Antennas
# A wider margin here leaves fewer nets for the rounds after detailed routing.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_antennas -report_file $reports/6_1_antennas.rpt
check_placement -verbose

# Decap
# Decap goes in before detailed routing, where it stays clean. The placer
# fills every gap with it, and only every few are kept, so about a tenth of
# the free row area holds decap and the rest gets plain fill after routing.
set row_area 0.0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_area [expr {$row_area + double([$bounds dx]) * [$bounds dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
        set bounds [$inst getBBox]
        set cell_area [expr {$cell_area + double([$bounds getDX]) * [$bounds getDY]}]
    }
}
set free_area [expr {$row_area - $cell_area}]
# The placer stops on a gap it cannot fill, so the smallest fill cells come
# along and are taken out again at once.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    } elseif {[string match DECAP_* [$inst getName]]} {
        lappend decaps $inst
        set bounds [$inst getBBox]
        set decap_area [expr {$decap_area + double([$bounds getDX]) * [$bounds getDY]}]
    }
}
set keep_every [expr {max(1, int($decap_area / (0.10 * $free_area)))}]
set kept_area 0.0
set index 0
foreach inst $decaps {
    if {$index % $keep_every == 0} {
        set bounds [$inst getBBox]
        set kept_area [expr {$kept_area + double([$bounds getDX]) * [$bounds getDY]}]
    } else {
        odb::dbInst_destroy $inst
    }
    incr index
}
global_connect
set decap_share [expr {100.0 * $kept_area / $free_area}]
puts [format "Decap takes %.1f%% of the free row area" $decap_share]
write_db $build/6_1_grt.odb
