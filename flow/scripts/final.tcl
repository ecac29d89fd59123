# Antenna repair, fill, the final database of comal_odc and its extracted timing

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/6_2_eco.odb
set_routing
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_sdc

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
foreach report {6_2_eco_1_route_drc.rpt 6_2_eco_2_route_drc.rpt 6_3_route_drc.rpt} {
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
