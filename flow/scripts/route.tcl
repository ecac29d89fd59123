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

# For the same reason the output ports read setup and hold misses of several
# nanoseconds here that one corner at a time does not have, and repair would
# spend its passes on them. They are left out of this session's timing, and
# the ECO stage reads them one corner at a time.
set_false_path -to [get_ports {out_data[*] out_valid}]

# Repair with global-route parasitics
# Wires found by the router are longer than placement estimated, so slew and
# setup are repaired again here, then hold at the fast corner. The slew margin
# covers the SRAM inputs, whose limit is 20% lower at the typical corner than
# at the slow one, and the typical corner is not loaded here.
repair_design -slew_margin 20 -cap_margin 10

# SRAM outputs
# Each read data register sits near the logic that it feeds, up to 300 um
# from its SRAM pin, because the stage after it (the position record into the
# rate product) is as tight as the read. Extraction has read up to 20% more
# load on these nets than the global-route estimate, so an output estimated
# over 45 fF, against its 64 fF limit, gets a buffer at the pin.
proc net_load {net} {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "no total capacitance for [get_full_name $net]"
    }
    return $load
}
set sram_buffer_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [get_nets -of_objects [get_pins [$iterm getName]]]
        set load [net_load $net]
        if {$load <= 0.045} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name sram_out_[incr sram_buffer_count] \
            -net_name sram_out_net_$sram_buffer_count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts [format "%s: %.1f fF estimated, buffered" [$iterm getName] [expr {$load * 1000}]]
    }
}
puts "SRAM outputs buffered: $sram_buffer_count"

# Clock pin slew
# The tree builder hangs a few registers straight on a trunk net, and at the
# end of a long trunk wire their clock edge is slow. Each such clock pin of a
# register, latch, clock gate or macro that is over 140 ps at the slow corner
# gets a buffer of its own beside the trunk's driver, so that the buffer sees
# the driver's edge and drives the long wire to that one pin alone. Sign-off's limit is 150 ps at the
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
        lassign [$driver getAvgXY] found x y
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
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

# Removing a chain leaves nets whose global routes no longer join, so the
# estimate falls back to placement while the router rejoins them.
estimate_parasitics -placement
global_route -start_incremental
remove_buffer_chains
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_chains.rpt
estimate_parasitics -global_routing

# Removing the chains and routing again gives back some of the gain, which a
# second pass recovers by sizing alone, so that it strings no new chains.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_sizing.rpt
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
