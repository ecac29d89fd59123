# Global route of comal_odc with repair in functional mode

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/5_cts.odb
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_stage_sdc

# Global route
set_route_adjustments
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
# at the slow one, and the typical corner is not loaded here. The capacitance
# margin is 20%: in run 17, with 10%, one net passed here and was extracted at
# 310.6 fF against its driver's 300 fF limit at the slow corner (place13984,
# a sg13g2_buf_1 driving 940 um of wire).
repair_design -slew_margin 20 -cap_margin 20

# Clock pin slew
# The tree builder hangs a few registers straight on a trunk net, and at the
# end of a long trunk wire their clock edge is slow. Each such clock pin of a
# register, latch, clock gate or macro that is over 140 ps at the slow corner
# gets a buffer of its own beside it. Sign-off's limit is 150 ps at the
# typical corner, about 185 ps at the slow one. Nets from the clock pads are
# left alone, because the pad drives them and only the first buffer loads them.
set clock_slew_limit 0.140
set clock_slew_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^(clkbuf|clkload)} [$inst getName]] || [[$inst getMaster] isPad]} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_slew_limit} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set name clkslew_[incr clock_slew_count]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [$iterm getNet] setSigType CLOCK
        puts [format "%s: %.0f ps at the slow corner, buffered" [$iterm getName] [expr {$slew * 1000}]]
    }
}
puts "Clock pins buffered for slew: $clock_slew_count"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
# The margin is the sign-off target of +0.40 ns and a little more, since the
# extracted slack came out within about 0.1 ns of this estimate in release 1.0.
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -verbose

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

write_db $build/6_1_grt.odb
