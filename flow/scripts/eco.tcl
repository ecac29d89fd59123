# ECO on a routed comal_odc database (STAGE, written again as OUTPUT): mends
# what the per-mode, per-corner lists of eco_find.tcl name, then routes the
# touched nets again

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set stage $::env(STAGE)
set output $::env(OUTPUT)
load_corners $build/$stage.odb slow
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc flow/sdc/comal_odc_func.sdc
read_spef $build/${stage}_slow.spef

# Lists
# Every mode at every corner must have its list, or the stage stops.
foreach mode {func scan bist} {
    foreach corner {slow typ fast} {
        set list_file [open $reports/${stage}_misses_${mode}_$corner.txt]
        foreach line [split [read $list_file] "\n"] {
            if {$line eq ""} {
                continue
            }
            if {![regexp {^(hold|setup|load|slew|clock_slew|clock_net) (\S+) (-?[0-9.]+)$} $line -> kind name value]} {
                error "unparsed line in the $mode $corner list: $line"
            }
            if {![info exists worst($kind,$name)] || $value < $worst($kind,$name)} {
                set worst($kind,$name) $value
            }
            lappend named($kind) $name
        }
        close $list_file
    }
}
foreach kind {hold setup load slew clock_slew clock_net} {
    set named($kind) [expr {[info exists named($kind)] ? [lsort -unique $named($kind)] : {}}]
    puts "ECO list: [llength $named($kind)] $kind"
}
foreach name $named(setup) {
    puts [format "setup %s %.3f ns, below the target" $name $worst(setup,$name)]
}

proc pin_location {name} {
    global dbu
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Port registers
# Sign-off holds the clock arrival at the registers of each port bus within
# 0.5 ns of each other. A slew buffer of the global-route stage ahead of such a
# register makes it the latest, so it is taken out again. That stage buffers
# from 140 ps at the slow corner, well inside sign-off's 150 ps at the typical
# one, and a register still over 130 ps at the typical corner without it is
# listed and buffered again in the next round.
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkslew_* [$inst getName]]} {
        continue
    }
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^u_(output_if|pixel_input)\.} [[$iterm getInst] getName]]} {
            lappend port_buffers $inst
            break
        }
    }
}

if {[llength $named(hold)] + [llength $named(setup)] + [llength $named(load)] + [llength $named(slew)]
    + [llength $named(clock_slew)] + [llength $named(clock_net)] + [llength $port_buffers] == 0} {
    puts "ECO: the lists name nothing to mend"
    write_db $build/$output.odb
    exit
}

# The router tracks every edit from here.
set_route_adjustments
global_route
global_route -start_incremental
set edits 0

# Hold
# Each listed endpoint gets delay cells ahead of it, enough for 50 ps of hold
# slack at the fast corner, unless its setup slack at the slow corner, where a
# cell is about 2.2 times slower, cannot pay for them.
set delay_cells {{sg13g2_dlygate4sd3_1 0.26} {sg13g2_dlygate4sd2_1 0.15} {sg13g2_dlygate4sd1_1 0.11} {sg13g2_buf_1 0.06}}
foreach name $named(hold) {
    set need [expr {0.05 - $worst(hold,$name)}]
    set chosen {}
    set total 0.0
    while {$total < $need} {
        set pick [lindex $delay_cells 0]
        foreach cell [lreverse $delay_cells] {
            if {[lindex $cell 1] >= $need - $total} {
                set pick $cell
                break
            }
        }
        lappend chosen [lindex $pick 0]
        set total [expr {$total + [lindex $pick 1]}]
    }
    set setup_slack [get_property [get_pins $name] slack_max]
    if {$setup_slack < 2.2 * $total + 0.05} {
        puts [format "hold %s: %.3f ns, setup slack %.3f ns leaves no room for %.2f ns, not mended" \
            $name $worst(hold,$name) $setup_slack $total]
        continue
    }
    foreach cell $chosen {
        incr edits
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [pin_location $name] \
            -buffer_name eco_hold_$edits -net_name eco_hold_net_$edits
    }
    puts [format "hold %s: %.3f ns, %s" $name $worst(hold,$name) $chosen]
}

# Port register clock buffers out
set touched {}
foreach inst $port_buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    puts "port register clock buffer [$inst getName] taken out"
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    lappend touched $input_net
}

# Load and slew
# A driver over its capacitance limit, or driving a pin over its transition
# limit, gets a buffer beside it for its loads.
foreach name [lsort -unique [concat $named(load) $named(slew)]] {
    incr edits
    set net [get_nets -of_objects [get_pins $name]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [pin_location $name] \
        -buffer_name eco_load_$edits -net_name eco_load_net_$edits
    puts "load or slew $name: buffered"
}

# Clock net slew
# A clock buffer input at the end of a long branch wire gets a repeater
# halfway along the straight line from the net's driver, moved out of any
# macro halo, driving that input alone. A buffer whose own loads include a
# port register keeps its arrival, for the port skew.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [macro_halo_box $inst]
    }
}
proc free_point {x y} {
    global macro_boxes
    for {set round 0} {$round < 4} {incr round} {
        set inside ""
        foreach box $macro_boxes {
            lassign $box low_x low_y high_x high_y
            if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} {
            break
        }
        lassign $inside low_x low_y high_x high_y
        set best {}
        foreach move [list [list [expr {$low_x - 1}] $y] [list [expr {$high_x + 1}] $y] \
            [list $x [expr {$low_y - 1}]] [list $x [expr {$high_y + 1}]]] {
            set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list {*}$move $distance]
            }
        }
        lassign $best x y
    }
    return [list $x $y]
}
foreach name $named(clock_net) {
    set load [sta::sta_to_db_pin [get_pins $name]]
    set held 0
    foreach load_output [[$load getInst] getITerms] {
        if {![$load_output isOutputSignal] || [$load_output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$load_output getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^u_(output_if|pixel_input)\.} [[$iterm getInst] getName]]} {
                set held 1
            }
        }
    }
    if {$held} {
        puts [format "clock net %s: %.0f ps at the typical corner, ahead of port registers, not mended" \
            $name [expr {$worst(clock_net,$name) * 1000}]]
        continue
    }
    incr edits
    lassign [[[$load getNet] getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found x y
    lassign [free_point [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clknet_$edits -net_name eco_clknet_net_$edits
    [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
    puts [format "clock net %s: %.0f ps at the typical corner, repeater halfway from its driver" \
        $name [expr {$worst(clock_net,$name) * 1000}]]
}

# Clock pin slew
# A pin within 300 um of its net's driver gets a buffer beside the driver,
# where the edge is still fast, to drive the wire to it alone. A pin further
# away gets a repeater halfway, as a clock net does, because a smaller buffer
# beside the driver only slows the edge at the end of a long wire.
foreach name $named(clock_slew) {
    incr edits
    set load [sta::sta_to_db_pin [get_pins $name]]
    lassign [[[$load getNet] getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * $dbu} {
        lassign [free_point [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] x y
        set cell sg13g2_buf_16
        set placed "repeater halfway from its driver"
    } else {
        set x $driver_x
        set y $driver_y
        set cell sg13g2_buf_4
        set placed "buffered beside its driver"
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_$edits -net_name eco_clock_net_$edits
    [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
    puts [format "clock pin %s: %.0f ps at the typical corner, %s" $name [expr {$worst(clock_slew,$name) * 1000}] $placed]
}

# Setup
# Listed setup endpoints go to the repairer, with the slow corner's extraction
# loaded, up to the sign-off target of +0.40 ns. It only sizes cells, so that
# no new chain or clone appears, and each resized cell's nets are routed again.
# The paths from the beat registers to the output pads are held, as the bus
# window rests on the out_clk_fwd leaf alone.
set resized {}
if {[llength $named(setup)] > 0} {
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set output_paths [hold_output_paths]
    repair_timing -setup -setup_margin 0.42 -repair_tns 100 -skip_buffering -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal -verbose
    release_output_paths $output_paths
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    puts "setup: [llength $resized] cells resized"
}

# Placement of the new cells
# Every other cell but decap is locked, so only the new and resized cells and
# the decap around them move.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [$inst getName] in $resized} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![string match DECAP_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Routing of the touched nets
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
detailed_route -output_drc $reports/${output}_route_drc.rpt -verbose 1
puts "ECO: [llength $new_cells] cells added, [llength [lsort -unique $touched]] nets routed again"
write_db $build/$output.odb
