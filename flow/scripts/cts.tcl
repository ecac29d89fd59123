# Clock trees of comal_odc, then setup and hold repair at both corners

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/4_place.odb
read_stage_sdc
set_routing
set block [ord::get_db_block]
estimate_parasitics -placement

# Forwarded clock pad
# The tree builder takes the pad for a macro sink and clones the out_clk mux
# to drive it, and the clone escapes the mux case analysis. The pad leaves the
# net here and is hung on the out_clk tree once it is built.
set fwd_pad [$block findInst u_pad_out_clk_fwd]
set fwd_input [$fwd_pad findITerm c2p]
$fwd_input disconnect

# Clock pad buffers
source flow/scripts/clock_pads.tcl

# Trees
# Liberty limits every cell to a fanout of 8, clock buffers too, so leaf
# clusters hold 8 sinks at most and long trunks are rebuffered every 100 um.
# The root muxes keep their own output nets, and each mux output gets its
# own tree. The out_clk_fwd pad is no clock sink and stays on the out_clk root.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# The tree builder may clone the root muxes to split their loads.
foreach inst [$block getInsts] {
    if {[string match clone_*_clock_mux.u_mux [$inst getName]]} {
        puts "root mux clone [$inst getName]"
    }
}

# The pad gets a leaf buffer of its own, on the same parent net as the leaf
# nearest to it, so the forwarded clock starts at the latency of the out_clk
# leaves. The output window stage then delays this leaf to centre the bus,
# which the beat registers launch on the falling edge.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]] || [string match *u_out_clock_mux.u_mux [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves [[$net getFirstOutput] getInst]
        }
    }
    return $leaves
}

set pad_box [$fwd_pad getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [$pad_box yMin]
set nearest {}
set nearest_distance 0
foreach leaf [tree_leaves [[[$block findInst u_pad_out_clk] findITerm p2c] getNet]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pad_x) + abs($leaf_y - $pad_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "out_clk_fwd leaf beside %s, %.0f um from the pad" [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
set fwd_buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_out_clk_fwd]
set fwd_net [odb::dbNet_create $block out_clk_fwd_leaf]
$fwd_net setSigType CLOCK
[$fwd_buffer findITerm A] connect [[$nearest findITerm A] getNet]
[$fwd_buffer findITerm X] connect $fwd_net
$fwd_input connect $fwd_net
$fwd_buffer setLocation $pad_x [expr {round(($core_high - 10) * $dbu)}]
$fwd_buffer setPlacementStatus PLACED
global_connect

# Clock nets over fanout 8 or across an SRAM
source flow/scripts/clock_nets.tcl

# Legalization
detailed_placement

# Constraints with the tree in place
# The SDC counts port budgets from the mean clock arrival, which it can only
# find once the tree exists.
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement
report_corners 5_cts_unrepaired
report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_skew -hold >> $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt

# Timing repair
# Setup first, to the sign-off target of +0.40 ns plus the loss seen at global
# route. Hold then buffers at the fast corner without giving the setup gain
# back. With both corners in one session the forwarded clock's latency mixes
# them, so the output paths are held here and their window is set in the next
# stage, one corner a session.
set output_paths [hold_output_paths]
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -verbose
release_output_paths $output_paths

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corners 5_cts
report_clock_skew -setup > $reports/5_cts_skew_repaired.rpt
report_clock_skew -hold >> $reports/5_cts_skew_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area
write_db $build/5_1_cts.odb

source flow/scripts/clock_report.tcl
report_clock_balance $reports/5_cts_clocks.rpt
