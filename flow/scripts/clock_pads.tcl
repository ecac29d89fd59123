# Buffers from the clock pads to the tree roots, sourced by cts.tcl ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pad core pins
set pad_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input"} {
            continue
        }
        set port_net [[$block findBTerm [get_full_name $source]] getNet]
        foreach pad_pin [get_pins -of_objects [get_nets [$port_net getName]]] {
            if {[get_property $pad_pin is_port]} {
                continue
            }
            foreach core_pin [get_pins -of_objects [get_cells -of_objects $pad_pin] -filter "direction == output"] {
                if {[llength [get_timing_edges -from $pad_pin -to $core_pin]] > 0} {
                    lappend pad_pins [get_full_name $source] $core_pin
                }
            }
        }
    }
}
if {[llength $pad_pins] == 0} {
    error "no clock pad found"
}

# Blocked places
# No cell moved or added here may land in a macro halo or a placement
# blockage. One that would is taken to the nearest edge of the box.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [macro_halo_box $inst]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocking_box {x y} {
    global blocked
    foreach box $blocked {
        lassign $box low_x low_y high_x high_y
        if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
            return $box
        }
    }
    return ""
}

proc free_place {x y} {
    for {set round 0} {$round < 4} {incr round} {
        set box [blocking_box $x $y]
        if {$box eq ""} {
            break
        }
        lassign $box low_x low_y high_x high_y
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

proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Clock gates and root muxes
# The tree builder moves every clock gate and root mux to the middle of its
# loads, but it does not look past a buffer, and a pad buffer comes first on
# every clock net once the buffers below are in. The moves are made here
# instead, the innermost cell first, as the tree builder makes them.
set moved {}
proc move_gates {net} {
    global moved
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set through 0
            foreach edge [get_timing_edges -from $load -to $output] {
                if {[string match "* combinational" [get_full_name $edge]]} {
                    set through 1
                }
            }
            set output_net [[sta::sta_to_db_pin $output] getNet]
            if {!$through || $output_net eq "NULL"} {
                continue
            }
            move_gates [get_nets -of_objects $output]
            set library_cell [get_lib_cells -of_objects $cell]
            if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]
                && ![dict exists $moved [$inst getName]]} {
                $inst setLocation {*}[free_place {*}[load_centre $output_net]]
                $inst setPlacementStatus PLACED
                dict set moved [$inst getName] 1
                puts "[$inst getName] moved to its loads"
            }
        }
    }
}

foreach {port pad_pin} $pad_pins {
    move_gates [get_nets -of_objects $pad_pin]
}

# Repeater places
# The straight line from the core edge to the target is sampled every 5 um,
# and a repeater goes every 250 um on it. Where that lands in a blocked
# stretch, the repeater goes on the near side if that is at least half the
# spacing on, or else on the far side.
set repeater_spacing 250
proc repeater_places {start_x start_y end_x end_y} {
    global dbu repeater_spacing
    set length [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
    if {$length <= $repeater_spacing * $dbu} {
        return {}
    }
    set steps [expr {max(1, int(ceil($length / (5.0 * $dbu))))}]
    set points {}
    set free {}
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {round($start_x + double($step) / $steps * ($end_x - $start_x))}]
        set y [expr {round($start_y + double($step) / $steps * ($end_y - $start_y))}]
        lappend points [list $x $y]
        lappend free [expr {[blocking_box $x $y] eq ""}]
    }
    set reach [expr {int($repeater_spacing * $dbu * $steps / $length)}]
    set places {}
    set current 0
    while {$current + $reach < $steps} {
        set next [expr {$current + $reach}]
        if {![lindex $free $next]} {
            set before $next
            while {$before > $current && ![lindex $free $before]} {
                incr before -1
            }
            set after $next
            while {$after < $steps && ![lindex $free $after]} {
                incr after
            }
            set next [expr {$before - $current >= $reach / 2 ? $before : $after}]
        }
        if {$next >= $steps} {
            break
        }
        lappend places [lindex $points $next]
        set current $next
    }
    return $places
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master input output x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Pad buffers and repeaters
# The pad's core pin falls slowly at any load (0.17 ns at the slow corner with
# none), so a small sg13g2_buf_4 at the core edge takes it, and a
# sg13g2_buf_16 beside that drives the line. The last repeater drives the
# pad's own net with its loads as they were. The names keep the clkbuf_
# prefix of the tree builder's cells, which the forwarded clock's leaf search
# walks through.
set core [$block getCoreArea]
foreach {port pad_pin} $pad_pins {
    set pad_iterm [sta::sta_to_db_pin $pad_pin]
    set loads [$pad_iterm getNet]
    lassign [$pad_iterm getAvgXY] found pin_x pin_y
    set edge_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set edge_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    lassign [load_centre $loads] end_x end_y

    set input [add_net clknet_pad_${port}_0]
    $pad_iterm disconnect
    $pad_iterm connect $input
    set output [add_net clknet_pad_${port}_1]
    add_buffer clkbuf_pad_${port}_0 sg13g2_buf_4 $input $output $edge_x $edge_y
    set places [list [list $edge_x $edge_y] {*}[repeater_places $edge_x $edge_y $end_x $end_y]]
    for {set index 1} {$index <= [llength $places]} {incr index} {
        set input $output
        if {$index == [llength $places]} {
            set output $loads
        } else {
            set output [add_net clknet_pad_${port}_[expr {$index + 1}]]
        }
        add_buffer clkbuf_pad_${port}_$index sg13g2_buf_16 $input $output {*}[lindex $places [expr {$index - 1}]]
    }
    puts [format "%s pad: %d repeaters from %.0f %.0f to %.0f %.0f" $port [llength $places] \
        [expr {$edge_x / double($dbu)}] [expr {$edge_y / double($dbu)}] \
        [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]]
}
global_connect

# Legalization
detailed_placement
estimate_parasitics -placement

# Slews on the pad nets
foreach {port pad_pin} $pad_pins {
    set worst 0.0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_pad_${port}_* [$inst getName]]} {
            set worst [expr {max($worst, [get_property [get_pins [$inst getName]/A] slew_max])}]
        }
    }
    puts [format "%s pad: %.3f ns at the pad pin, %.3f ns at worst into a repeater" $port \
        [get_property $pad_pin slew_max] $worst]
}
