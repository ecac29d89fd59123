# Antenna repair, fill, the final database of comal_odc and its extracted timing

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/6_2_eco.odb
set_routing
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_sdc
# Reports of an earlier run of this stage would be taken for this run's.
file delete {*}[glob -nocomplain $reports/6_3_*]

# SRAM inputs
# check_antennas leaves out the wire inside an SRAM, up to about 41% of the
# ratio at an input. An input whose ratio, on a layer that joins no diode yet,
# reaches 110 (55% of the limit) gets another diode at the halo edge in line
# with its pin, and its net is routed again, for up to three rounds.
set sram_ratio_limit 110.0
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend sram_inputs $iterm
        }
    }
}

proc sram_ratio {iterm} {
    global reports
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set report_file $reports/6_3_sram_antenna.rpt
    check_antennas -net [[$iterm getNet] getName] -verbose -report_file $report_file
    set worst 0.0
    set current ""
    set cumulative ""
    set channel [open $report_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set current [string map {\\ {}} $name]
        } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
            set cumulative $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$current eq $pin_name && $required == 200.0 && $cumulative > $worst} {
                set worst $cumulative
            }
            set cumulative ""
        }
    }
    close $channel
    return $worst
}

set sram_diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set over {}
    foreach iterm $sram_inputs {
        set ratio [sram_ratio $iterm]
        if {$ratio >= $sram_ratio_limit} {
            lappend over $iterm
            puts [format "SRAM antenna round %d: %s/%s at %.1f" $round [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] $ratio]
        }
    }
    if {[llength $over] == 0} {
        break
    }
    set_route_adjustments
    global_route
    global_route -start_incremental
    set touched {}
    foreach iterm $over {
        set inst [$iterm getInst]
        lassign [macro_halo_box $inst] halo_low_x halo_low_y halo_high_x halo_high_y
        set macro_box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {round(([$pin_box xMin] + [$pin_box xMax] - [$diode_master getWidth]) / 2.0)}]
        if {[$pin_box yMin] + [$pin_box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
            set y $halo_high_y
        } else {
            set y [expr {$halo_low_y - [$diode_master getHeight]}]
        }
        set diode [odb::dbInst_create $block $diode_master sram_antenna_diode_$sram_diodes]
        incr sram_diodes
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend touched [$iterm getNet]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_antenna_diode_* [$inst getName]]
            && ![string match DECAP_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/6_3_sram_route_drc.rpt -verbose 1
}
puts "SRAM antenna: $sram_diodes diodes added"

# Antennas
# Long routed nets break the ratio again, so diodes go in and the router
# repairs around them. SKIP_ANTENNA_REPAIR leaves the routed database as it
# is, for a report while that repair is still open.
# On routed wires the repair takes one iteration a round, so up to three
# rounds run, each followed by the router.
if {![info exists ::env(SKIP_ANTENNA_REPAIR)]} {
    for {set round 1} {$round <= 3} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
            break
        }
        detailed_route -output_drc $reports/6_3_route_drc.rpt -verbose 1
        if {[check_antennas] == 0} {
            break
        }
    }
}

# Slew after the antenna repair
# A diode, and the route around it, lengthen a net, and a weak driver of a
# long net can then pass its loads' transition limit. final_slew.tcl extracts
# the layout as sign-off does and lists each driver of a pin over its limit,
# and each gets a buffer beside it for its loads. The touched nets are routed
# again and their antennas repaired, for up to two rounds.
proc slew_drivers {} {
    global build reports
    set list_file $reports/6_3_slew_drivers.txt
    file delete $list_file
    write_db $build/6_3_slew.odb
    exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/final_slew.tcl >& $build/6_3_slew.log
    set channel [open $list_file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end of list"} {
        error "the slew list $list_file is incomplete"
    }
    set drivers {}
    foreach line [lrange $lines 0 end-1] {
        lassign [split $line " "] driver name value limit
        puts "slew $name $value ns against $limit ns, driven by $driver"
        lappend drivers $driver
    }
    return [lsort -unique $drivers]
}

set slew_buffers 0
for {set round 1} {$round <= 2} {incr round} {
    set drivers [slew_drivers]
    if {[llength $drivers] == 0} {
        break
    }
    set_route_adjustments
    global_route
    global_route -start_incremental
    set earlier {}
    foreach inst [$block getInsts] {
        if {[string match slew_buffer_* [$inst getName]]} {
            lappend earlier [$inst getName]
        }
    }
    foreach name $drivers {
        incr slew_buffers
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_buffer_$slew_buffers -net_name slew_buffer_net_$slew_buffers
        puts "slew round $round: $name buffered"
    }
    # insert_buffer adds a number to each name.
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[string match slew_buffer_* [$inst getName]] && [$inst getName] ni $earlier} {
            lappend new_cells $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED" && ![string match DECAP_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $reports/6_3_slew_route_drc.rpt -verbose 1
    if {[check_antennas] > 0 && ![info exists ::env(SKIP_ANTENNA_REPAIR)]} {
        if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
            detailed_route -output_drc $reports/6_3_slew_route_drc.rpt -verbose 1
        }
    }
}
puts "slew: $slew_buffers buffers added"
check_antennas -report_file $reports/6_3_antennas.rpt

# Fill
# Decap cells are spacers to the placer, which would fill over them, so the
# rows are filled here from the gaps that every placed cell leaves.
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [[ord::get_db] findMaster $name]
    lappend fill_masters $master [expr {[$master getWidth]}]
}
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
        set bounds [$inst getBBox]
        lappend taken([$bounds yMin]) [list [$bounds xMin] [$bounds xMax]]
    }
}

proc fill_gap {row low high} {
    global block fill_masters fill_count
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set x $low
    foreach {master width} $fill_masters {
        while {$x + $width <= $high} {
            set inst [odb::dbInst_create $block $master FILLER_[incr fill_count]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
        }
    }
}

set fill_count 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_low [$bounds xMin]
    set row_high [$bounds xMax]
    set spans {}
    if {[info exists taken([$bounds yMin])]} {
        set spans [lsort -integer -index 0 $taken([$bounds yMin])]
    }
    set cursor $row_low
    foreach span $spans {
        lassign $span low high
        if {$high <= $row_low || $low >= $row_high} {
            continue
        }
        if {$low > $cursor} {
            fill_gap $row $cursor $low
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $row_high} {
        fill_gap $row $cursor $row_high
    }
}
puts "Placed $fill_count fill cells"
global_connect
check_placement -verbose
write_db $build/6_route.odb

# Final database
# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extracted timing
# The nominal extraction is the hand-off view. The corner views take its
# capacitance times 1.12 (slow) and 0.88 (fast), as sign-off does.
write_corner_spefs $build/6_final
report_corners 6_final

# Router and antenna counts
# A missing router report counts as a failure, not as a clean route.
set drc_count "no router report"
set drc_report $reports/6_2_route_drc.rpt
foreach report {6_2_eco_1_route_drc.rpt 6_2_eco_2_route_drc.rpt 6_3_sram_route_drc.rpt 6_3_route_drc.rpt
                6_3_slew_route_drc.rpt} {
    if {[file exists $reports/$report]} {
        set drc_report $reports/$report
    }
}
if {[file exists $drc_report]} {
    set drc_count 0
    set drc_file [open $drc_report]
    foreach line [split [read $drc_file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $drc_file
}
set antenna_count [check_antennas]
set row_area 0.0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_area [expr {$row_area + double([$bounds dx]) * [$bounds dy]}]
}
set decap_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    set bounds [$inst getBBox]
    set area [expr {double([$bounds getDX]) * [$bounds getDY]}]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set other_area [expr {$other_area + $area}]
    }
}
set decap_share [expr {100.0 * $decap_area / ($row_area - $other_area)}]
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "decap share %.1f%% of the free row area" $decap_share]
puts $summary "router violations $drc_count"
puts $summary "antenna violations $antenna_count"
close $summary
puts [read [open $reports/6_final_summary.rpt]]
