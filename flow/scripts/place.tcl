# Placement of comal_odc: global placement, repair, legalization and a timing report

source flow/scripts/common.tcl

load_stage $build/3_pdn.odb
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port nets run between a pad and its bond pad, where no cell can go.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Density
# The target sits a fixed margin above the cells' share of the rows that the
# floorplan left, so clusters stay tight while repair still finds room.
set row_area 0.0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_area [expr {$row_area + double([$bounds dx]) * [$bounds dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE" || [string match CORE_* [$master getType]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_utilization [expr {$cell_area / $row_area}]
set density [expr {min(0.70, max(0.45, $row_utilization + 0.20))}]
puts [format "Cells take %.1f%% of the row area; placement density %.2f" [expr {100 * $row_utilization}] $density]

# Global placement
global_placement -density $density -timing_driven -routability_driven

# Read capture at the pins
# Each SRAM output feeds one register and nothing else, and the read leaves
# under 1 ns at the slow corner. The placer pulls that register toward its
# fanout, up to 300 um from the pin, and the pin then drives more than its
# 64 fF. Every such register goes in line with its pin, just outside the
# pin-edge halo, and legalization spreads them along the edge.
set capture_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    lassign [macro_halo_box $macro] halo_low_x halo_low_y halo_high_x halo_high_y
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $macro || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
                continue
            }
            set height [[$register getMaster] getHeight]
            if {[$pin_box yMin] > $macro_middle} {
                set y [expr {$halo_high_y + $dbu}]
            } else {
                set y [expr {$halo_low_y - $dbu - $height}]
            }
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
            incr capture_count
        }
    }
}
puts "Moved $capture_count SRAM read registers to their pins"


source flow/scripts/scan_stitch.tcl
source flow/scripts/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalization
detailed_placement

# Setup repair
# Synthesis buffers were stripped at the floorplan, so sizing is first redone
# here, against ideal clocks, to reach the tree with margin.
estimate_parasitics -placement
report_wns > $reports/4_place_wns_unrepaired.rpt
report_tns > $reports/4_place_tns_unrepaired.rpt
repair_timing -setup
remove_buffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_wns > $reports/4_place_wns.rpt
report_tns > $reports/4_place_tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
    -digits 3 > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Unconstrained endpoints
# The forwarded clock's own port carries the generated clock and has no check.
# The clock gates' test enables come from the test_mode strap, which the flow
# leaves free so that its nets are repaired; every sign-off mode holds it by
# case analysis.
check_setup -verbose -unconstrained_endpoints > $reports/4_place_unconstrained.rpt
set unconstrained {}
foreach line [split [read [open $reports/4_place_unconstrained.rpt]] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$name ne "out_clk_fwd" && ![string match "*u_clock_gate.u_gate/SCE" $name]} {
            lappend unconstrained $name
        }
    } elseif {[string trim $line] ne "" && ![regexp {There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
        error "unparsed line in the unconstrained endpoint report: $line"
    }
}
if {[llength $unconstrained] > 0} {
    error "unconstrained endpoints: $unconstrained"
}
report_design_area > $reports/4_place_area.rpt
report_wns
report_tns
report_design_area

# Supplies
# Each must be one connected grid that reaches every placed cell.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_place.odb
