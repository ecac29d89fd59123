# Clock nets over fanout 8 or across an SRAM, mended after the tree builder;
# sourced by cts.tcl with clock_pads.tcl already sourced (blocking places)

# Why
# Run 17's clock-network slew check failed inside the trees, not at the pads:
# 30 pins over 185 ps at the slow corner, worst 0.248 ns at a leaf buffer
# input of the coefficient unit's gated clock. Each such net had loads far
# from its driver: the tree builder puts a branch buffer at its loads'
# middle, which often lies inside an SRAM band, and legalization moves it to
# the band's edge, so its wire crosses the SRAM (about 300 um) to the far
# leaves; some upper branch nets also fan out 400 to 700 um in several
# directions. The same run's electrical check found the BIST clock's first
# buffer driving 16 buffers, against Liberty's fanout limit of 8.
#
# What
# 1. A clock net with more than 8 loads is split: its loads, sorted by x,
#    go in equal groups of at most 8, each behind a new sg13g2_buf_16 at the
#    group's middle. Every load gets one buffer more, so the net's loads keep
#    their balance.
# 2. Loads over 200 um from their driver are grouped, each group holding the
#    far loads within 150 um of its farthest one. A group of two or more gets
#    one sg13g2_buf_16 at its middle and moves behind it, so that the driver
#    sees one light load at the end of the long wire, and the far loads a
#    short net.
# 3. A far load left alone and over 300 um from its driver gets a repeater
#    halfway along the straight line, which halves the wire that each stage
#    drives.
# New cells are moved out of any blocked box (free_place, from
# clock_pads.tcl). Nets driven by a pad buffer or repeater (clock_pads.tcl
# sized those), and nets into a pad, the out_clk_fwd leaf or a port register
# (pixel input and output interface) are left alone: the forwarded clock
# keeps the latency the output window is sized from, and the port registers
# keep their skew.

set clock_net_buffer sg13g2_buf_16
set clock_net_fanout 8
set clock_far_distance [expr {200 * $dbu}]
set clock_group_reach [expr {150 * $dbu}]
set clock_repeat_distance [expr {300 * $dbu}]

proc clock_net_held {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isPad] || $name eq "clkbuf_out_clk_fwd"
            || [regexp {^u_(output_if|pixel_input)\.} $name]} {
            return 1
        }
    }
    return 0
}

proc clock_nets_to_mend {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad] || [clock_net_held $net]
            || [string match clkbuf_pad_* [[$driver getInst] getName]]} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A buffer on NET for LOADS, placed at their middle out of any blocked box
set clock_net_count 0
proc buffer_clock_loads {net loads kind {place {}}} {
    global block clock_net_buffer clock_net_count
    incr clock_net_count
    set name clkbuf_${kind}_$clock_net_count
    if {$place eq ""} {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    }
    lassign [free_place {*}$place] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_net_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# 1. Fanout
set split_count 0
foreach net [clock_nets_to_mend] {
    set loads [net_loads $net]
    set count [llength $loads]
    if {$count <= $clock_net_fanout} {
        continue
    }
    set groups [expr {($count + $clock_net_fanout - 1) / $clock_net_fanout}]
    if {$groups > $clock_net_fanout} {
        error "clock net [$net getName] has $count loads, more than two levels can split"
    }
    set sorted [lsort -command {apply {{a b} {
        lassign [$a getAvgXY] found ax ay
        lassign [$b getAvgXY] found bx by
        expr {$ax == $bx ? $ay - $by : $ax - $bx}
    }}} $loads]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set first 0} {$first < $count} {incr first $size} {
        buffer_clock_loads $net [lrange $sorted $first [expr {$first + $size - 1}]] split
    }
    incr split_count
    puts "clock net [$net getName]: $count loads split over $groups buffers"
}

# 2. and 3. Far loads
proc clock_load_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set group_count 0
set repeat_count 0
foreach net [clock_nets_to_mend] {
    set driver [$net getFirstOutput]
    set far {}
    foreach iterm [net_loads $net] {
        set reach [clock_load_distance $driver $iterm]
        if {$reach > $clock_far_distance} {
            lappend far [list $reach $iterm]
        }
    }
    set far [lsort -real -decreasing -index 0 $far]
    set load_count [llength [net_loads $net]]
    while {[llength $far] > 0} {
        lassign [lindex $far 0] reach seed
        set group {}
        set rest {}
        foreach entry $far {
            if {[clock_load_distance $seed [lindex $entry 1]] <= $clock_group_reach} {
                lappend group [lindex $entry 1]
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        lassign [$driver getAvgXY] found driver_x driver_y
        if {[llength $group] >= 2} {
            set output [buffer_clock_loads $net $group group]
            incr group_count
        } elseif {$reach > $clock_repeat_distance} {
            lassign [$seed getAvgXY] found x y
            set output [buffer_clock_loads $net $group repeat \
                [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]]
            incr repeat_count
        } else {
            continue
        }
        puts [format "clock net %s: %d of %d loads %.0f um from the driver at %.0f %.0f, behind %s" \
            [$net getName] [llength $group] $load_count [expr {$reach / double($dbu)}] \
            [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
            [[[$output getFirstOutput] getInst] getName]]
    }
}
global_connect
puts "Clock nets split for fanout: $split_count; far load groups buffered: $group_count; far loads repeated: $repeat_count"
