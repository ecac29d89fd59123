# Antennas, decap and detailed routing of comal_odc

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/6_1_grt.odb
set_routing
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_sdc

# SRAM diodes
# check_antennas does not see the wire inside an SRAM, which takes up to 41%
# of the ratio at an input, and a gate is protected only by a diode that
# joins it on the layers already etched. Every SRAM input therefore gets a
# diode at the halo edge in line with its pin, and every gate that an SRAM
# output drives gets one beside it, before the router fixes any topology.
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diode_count 0

proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
    incr diode_count
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
}

set input_diodes 0
set output_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2.0}]
    lassign [macro_halo_box $inst] halo_low_x halo_low_y halo_high_x halo_high_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax] - $diode_width) / 2.0}]
            if {([$pin_box yMin] + [$pin_box yMax]) / 2.0 > $macro_middle} {
                set y $halo_high_y
            } else {
                set y [expr {$halo_low_y - $diode_height}]
            }
            add_diode $net $x $y
            incr input_diodes
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $inst || [$sink getIoType] ne "INPUT"} {
                    continue
                }
                set sink_box [[$sink getInst] getBBox]
                add_diode $net [$sink_box xMin] [$sink_box yMin]
                incr output_diodes
            }
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "SRAM diodes: $input_diodes at SRAM inputs, $output_diodes at gates that SRAM outputs drive"

# Global route
# The repaired database of every mode is routed again for the guides that
# antenna repair and the detailed router follow.
set_route_adjustments
global_route -congestion_report_file $reports/6_2_congestion.rpt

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

# Detailed route
# ROUTE_END_ITERATION can stop the router early, when a few markers over a
# macro keep it busy for many passes.
set route_args {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $reports/6_2_route_drc.rpt -output_maze $build/6_2_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
write_db $build/6_2_droute.odb
check_antennas -report_file $reports/6_2_antennas.rpt
