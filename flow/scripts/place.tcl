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

# Reset synchronizers
# The placer leaves a synchronizer where its pad and scan nets pull it, which
# in one layout was 2.4 mm from the farthest beat register that its release
# must reach in half an out_clk cycle. Each synchronizer goes to the point
# whose distance to the farthest register that it releases is least, out of
# every halo and blockage. In the rotated axes u = x + y and v = x - y that
# point is the middle of the registers' ranges. The buffers that timing-driven
# placement left on the reset net are taken out, so that repair builds the
# tree again from the new place.
proc reset_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth < 8 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend ::reset_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[reset_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $inst
        }
    }
    return $loads
}

proc farthest_load {loads x y} {
    set farthest 0
    foreach load $loads {
        lassign [$load getLocation] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return $farthest
}

set avoid {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        lappend avoid [macro_halo_box $macro]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach mux [$block getInsts] {
    if {![regexp {^(u_\w+_reset_sync)\.u_bypass_mux$} [$mux getName] -> sync]} {
        continue
    }
    set ::reset_buffers {}
    set loads [reset_loads [[$mux findITerm X] getNet] 0]
    if {[llength $loads] == 0} {
        error "$sync releases no register"
    }
    set u_low inf
    set u_high -inf
    set v_low inf
    set v_high -inf
    foreach load $loads {
        lassign [$load getLocation] x y
        set u_low [expr {min($u_low, $x + $y)}]
        set u_high [expr {max($u_high, $x + $y)}]
        set v_low [expr {min($v_low, $x - $y)}]
        set v_high [expr {max($v_high, $x - $y)}]
    }
    set u [expr {($u_low + $u_high) / 2.0}]
    set v [expr {($v_low + $v_high) / 2.0}]
    set x [expr {round(($u + $v) / 2.0)}]
    set y [expr {round(($u - $v) / 2.0)}]

    # A point inside a halo or blockage goes to that box's nearest edge.
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $avoid {
            lassign $box low_x low_y high_x high_y
            if {$x <= $low_x || $x >= $high_x || $y <= $low_y || $y >= $high_y} {
                continue
            }
            set steps [list [expr {$x - $low_x}] [expr {$high_x - $x}] [expr {$y - $low_y}] [expr {$high_y - $y}]]
            set step [lindex [lsort -integer -indices $steps] 0]
            switch $step {
                0 {set x [expr {$low_x - 10 * $dbu}]}
                1 {set x [expr {$high_x + 10 * $dbu}]}
                2 {set y [expr {$low_y - 10 * $dbu}]}
                3 {set y [expr {$high_y + 10 * $dbu}]}
            }
            set moved 1
        }
        if {!$moved} {
            break
        }
    }

    lassign [$mux getLocation] old_x old_y
    set before [farthest_load $loads $old_x $old_y]
    set cells [lsort [lmap inst [$block getInsts] {
        expr {[string match $sync.* [$inst getName]] ? $inst : [continue]}
    }]]
    set left $x
    foreach cell $cells {
        $cell setLocation $left $y
        incr left [[$cell getMaster] getWidth]
    }
    puts [format "%s: %d cells to (%.1f, %.1f) um, farthest of %d registers %.0f um (placer %.0f um), %d buffers removed" \
        $sync [llength $cells] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads] \
        [expr {double([farthest_load $loads $x $y]) / $dbu}] [expr {double($before) / $dbu}] \
        [llength $::reset_buffers]]
    if {[llength $::reset_buffers] > 0} {
        remove_buffers {*}$::reset_buffers
    }
}


source flow/scripts/scan_stitch.tcl
source flow/scripts/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Reset trees
# Repair buffers a reset net for fanout with the smallest buffers, and on
# out_rst_n such a tree took 2.7 ns of the 3.9 ns that the beat registers'
# recovery check leaves in bist. Each driver of a reset tree, from the
# registers up to the synchronizer's mux, is sized up until its output slew at
# the slow corner is under 0.25 ns.
set reset_slew_limit 0.25
set larger_cell [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_mux2_1 sg13g2_mux2_2]
set reset_levels [dict create]
foreach mux [$block getInsts] {
    if {![regexp {^(u_\w+_reset_sync)\.u_bypass_mux$} [$mux getName] -> sync]} {
        continue
    }

    # Repair may hang buffers 1 mm apart straight on the bypass mux, which is
    # no larger than sg13g2_mux2_2, so a buffer beside the mux takes its loads.
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$mux findITerm X] getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${sync}_root -net_name ${sync}_root_net

    dict lappend reset_levels 0 $mux
    set front [list $mux]
    for {set level 1} {[llength $front] > 0 && $level < 16} {incr level} {
        set next {}
        foreach driver $front {
            foreach iterm [[[$driver findITerm X] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend next $load
                }
            }
        }
        if {[llength $next] > 0} {
            dict lappend reset_levels $level {*}$next
        }
        set front $next
    }
}
# A resized cell's nets lose their estimated wires, so every step of sizing
# is followed by a new estimate before the slews are read again.
set resized 0
foreach level [lsort -integer -decreasing [dict keys $reset_levels]] {
    for {set step 0} {$step < 4} {incr step} {
        estimate_parasitics -placement
        set larger {}
        foreach driver [dict get $reset_levels $level] {
            set master [[$driver getMaster] getName]
            if {[get_property [get_pins [$driver getName]/X] slew_max] > $reset_slew_limit
                && [dict exists $larger_cell $master]} {
                lappend larger $driver [dict get $larger_cell $master]
            }
        }
        foreach {driver master} $larger {
            replace_cell [get_cells [$driver getName]] $master
            incr resized
        }
        if {[llength $larger] == 0} {
            break
        }
    }
}
set reset_drivers [llength [concat {*}[dict values $reset_levels]]]
puts "Reset trees: $reset_drivers drivers in [dict size $reset_levels] levels, $resized steps of sizing"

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
