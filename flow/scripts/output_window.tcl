# Output window: delay on the out_clk_fwd leaf that centres the output bus in
# the receiver's window (STEP is measure, insert or report; CORNER and MODE as
# the step needs)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set step $::env(STEP)
set driver_cell sg13g2_buf_8
set long_cell sg13g2_dlygate4sd3_1
set short_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set most_long_cells 12
set window_margin 0.3
set leaf_slew_limit(slow) 0.185
set leaf_slew_limit(typ) 0.150
set leaf_slew_limit(fast) 0.150

# Setup and hold slack of one output port, or nothing for a port without a
# timed path
proc port_slacks {port} {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[regexp {INF} "$setup $hold"]} {
        return {}
    }
    return [list $setup $hold]
}

# Worst setup and hold slack over the timed output ports
proc bus_window {} {
    set setup ""
    set hold ""
    foreach port [get_ports {out_data[*] out_valid}] {
        set slacks [port_slacks $port]
        if {[llength $slacks] == 0} {
            continue
        }
        lassign $slacks port_setup port_hold
        if {$setup eq "" || $port_setup < [lindex $setup 0]} {
            set setup [list $port_setup [get_full_name $port]]
        }
        if {$hold eq "" || $port_hold < [lindex $hold 0]} {
            set hold [list $port_hold [get_full_name $port]]
        }
    }
    if {$setup eq ""} {
        error "no output port has a timed path"
    }
    return [list $setup $hold]
}

# One cell more ahead of an input pin of the leaf. The leaf's cells stand in
# a line beside the leaf buffer, one 5 um slot each, so that the trial chains
# see the wires that the legalized chain will have.
proc add_leaf_cell {master name input} {
    set block [ord::get_db_block]
    set net [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $input connect $output
    incr ::leaf_slots
    lassign [[$block findInst clkbuf_out_clk_fwd] getLocation] x y
    $inst setLocation [expr {$x + $::leaf_slots * 5 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}
set leaf_slots 0

# The pad input gets a buffer of its own, because a delay cell alone would
# give the 40 fF of the pad a slow edge. The delay cells then go in ahead of
# that driver.
proc add_leaf_driver {} {
    global driver_cell
    set block [ord::get_db_block]
    return [add_leaf_cell $driver_cell out_clk_fwd_driver [[$block findInst u_pad_out_clk_fwd] findITerm c2p]]
}

# Delay from the leaf buffer's output to the driver's input
proc leaf_delay {} {
    set start [get_property [get_pins clkbuf_out_clk_fwd/X] arrival_max_rise]
    set end [get_property [get_pins out_clk_fwd_driver/A] arrival_max_rise]
    return [expr {$end - $start}]
}

if {$step eq "measure"} {
    set corner $::env(CORNER)
    load_corners $build/5_1_cts.odb $corner
    set_routing
    set ::clock_tree_built 1
    read_sdc flow/sdc/comal_odc_func.sdc
    set table [open $reports/5_2_output_window_measure_$corner.txt w]

    # Window for each length of the long-cell chain
    # Each new cell goes in at the head of the chain. The trial leaf stays in
    # this session, which writes no database.
    set input [add_leaf_driver]
    for {set count 0} {$count <= $most_long_cells} {incr count} {
        if {$count > 0} {
            set input [add_leaf_cell $long_cell out_clk_fwd_trial_$count $input]
        }
        estimate_parasitics -placement
        lassign [bus_window] setup hold
        puts $table [format "chain\t%d\t%.4f\t%.4f\t%.4f" $count [leaf_delay] [lindex $setup 0] [lindex $hold 0]]
        puts [format "%s corner, %2d long cells: leaf delay %.3f ns, setup %+.3f (%s), hold %+.3f (%s)" \
            $corner $count [leaf_delay] {*}$setup {*}$hold]
    }

    # Steps of the short cells at the head of the chain
    foreach cell $short_cells {
        set before [list [leaf_delay] [lindex $setup 0] [lindex $hold 0]]
        set input [add_leaf_cell $cell out_clk_fwd_trial_$cell $input]
        estimate_parasitics -placement
        lassign [bus_window] setup hold
        set steps [lmap value [list [leaf_delay] [lindex $setup 0] [lindex $hold 0]] base $before {expr {$value - $base}}]
        puts $table [format "step\t%s\t%.4f\t%.4f\t%.4f" $cell {*}$steps]
        puts [format "%s corner, %s: %.3f ns more leaf delay, setup %+.3f, hold %+.3f" $corner $cell {*}$steps]
    }
    close $table
} elseif {$step eq "insert"} {
    load_corners $build/5_1_cts.odb typ
    set_routing

    # Measured chains and steps
    foreach corner {slow typ fast} {
        set file $reports/5_2_output_window_measure_$corner.txt
        set lines [split [string trim [read [open $file]]] "\n"]
        set wanted {}
        for {set count 0} {$count <= $most_long_cells} {incr count} {
            lappend wanted [list chain $count]
        }
        foreach cell $short_cells {
            lappend wanted [list step $cell]
        }
        if {[llength $lines] != [llength $wanted]} {
            error "$file holds [llength $lines] lines, [llength $wanted] expected"
        }
        foreach line $lines key $wanted {
            if {![regexp {^(\S+)\t(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> kind name delay setup hold]
                || [list $kind $name] ne $key} {
                error "unparsed line in $file: $line"
            }
            set measured($corner,$name) [list $delay $setup $hold]
        }
    }

    # Chain
    # Long cells set the delay and at most two of each short cell trim it. The
    # chain kept is the one whose worst slack over both checks and every corner
    # is largest. It cannot centre every corner at once, because the chain
    # grows about 2.3 times from the fast corner to the slow one, while the
    # centre of the window moves by about 1.3 times.
    set best ""
    for {set long 0} {$long <= $most_long_cells} {incr long} {
        foreach trim {{0 0} {0 1} {0 2} {1 0} {1 1} {1 2} {2 0} {2 1} {2 2}} {
            set margin ""
            foreach corner {slow typ fast} {
                lassign $measured($corner,$long) delay setup hold
                foreach cell $short_cells count $trim {
                    lassign $measured($corner,$cell) step_delay step_setup step_hold
                    set delay [expr {$delay + $count * $step_delay}]
                    set setup [expr {$setup + $count * $step_setup}]
                    set hold [expr {$hold + $count * $step_hold}]
                }
                set expected($corner) [list $delay $setup $hold]
                set worst [expr {min($setup, $hold)}]
                if {$margin eq "" || $worst < $margin} {
                    set margin $worst
                }
            }
            if {$best eq "" || $margin > [lindex $best 0] + 0.001} {
                set best [list $margin $long $trim [array get expected]]
            }
        }
    }
    lassign $best margin long trim estimates
    if {$long == $most_long_cells} {
        error "the window wants $most_long_cells long delay cells or more, the end of the measured table"
    }
    set chain [lrepeat $long $long_cell]
    foreach cell $short_cells count $trim {
        lappend chain {*}[lrepeat $count $cell]
    }
    puts [format "out_clk_fwd leaf: %d delay cells (%s), worst expected slack %+.3f ns" \
        [llength $chain] [join $chain " "] $margin]
    array set expected $estimates
    foreach corner {slow typ fast} {
        puts [format "  %s corner: leaf delay %.3f ns, setup %+.3f, hold %+.3f expected" $corner {*}$expected($corner)]
    }

    # Leaf
    set input [add_leaf_driver]
    set index 0
    foreach cell $chain {
        set input [add_leaf_cell $cell out_clk_fwd_delay_[incr index] $input]
    }
    global_connect
    detailed_placement
    check_placement -verbose
    write_db $build/5_cts.odb
} elseif {$step eq "report"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    load_corners $build/5_cts.odb $corner
    set_routing
    set ::clock_tree_built 1
    read_sdc flow/sdc/comal_odc_$mode.sdc
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set failures {}

    # Per-bit window
    set report [open $reports/5_4_output_window_${mode}_$corner.rpt w]
    puts $report [format "%-14s %8s %8s" port setup hold]
    set setups {}
    set holds {}
    foreach port [get_ports {out_data[*] out_valid}] {
        set name [get_full_name $port]
        set slacks [port_slacks $port]
        if {[llength $slacks] == 0} {
            # A bit without a timed path must be a constant from a tie cell.
            set driver [[[[$block findInst [string map {[ _ ] {}} u_pad_$name]] findITerm c2p] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend failures "$name has no timed path and no tie cell"
            }
            puts $report [format "%-14s %8s %8s" $name tied tied]
            continue
        }
        lassign $slacks setup hold
        puts $report [format "%-14s %+8.3f %+8.3f" $name $setup $hold]
        foreach {check slack} [list setup $setup hold $hold] {
            if {$slack < $window_margin} {
                lappend failures [format "%s %s slack %+.3f, under %+.1f" $name $check $slack $window_margin]
            }
        }
        lappend setups [list $setup $name]
        lappend holds [list $hold $name]
    }
    close $report
    if {[llength $setups] == 0} {
        error "no output port has a timed path in $mode at $corner"
    }
    set setups [lsort -real -index 0 $setups]
    set holds [lsort -real -index 0 $holds]
    puts [format "output window %s %s: setup %+.3f (%s) to %+.3f (%s), hold %+.3f (%s) to %+.3f (%s), %d bits" \
        $mode $corner {*}[lindex $setups 0] {*}[lindex $setups end] {*}[lindex $holds 0] {*}[lindex $holds end] \
        [llength $setups]]

    # Leaf path slew
    set leaf_pins {}
    foreach pattern {clkbuf_out_clk_fwd out_clk_fwd_delay_* out_clk_fwd_driver} {
        foreach cell [get_cells -quiet $pattern] {
            lappend leaf_pins [get_pins [get_full_name $cell]/A] [get_pins [get_full_name $cell]/X]
        }
    }
    lappend leaf_pins [get_pins u_pad_out_clk_fwd/c2p]
    set worst_slew 0
    set worst_pin ""
    foreach pin $leaf_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $leaf_slew_limit($corner)} {
            lappend failures [format "%s slew %.0f ps, over %.0f" [get_full_name $pin] [expr {$slew * 1000}] \
                [expr {$leaf_slew_limit($corner) * 1000}]]
        }
    }
    if {[llength [get_cells -quiet out_clk_fwd_driver]] == 0} {
        lappend failures "the out_clk_fwd leaf has no driver"
        set delay 0
    } else {
        set delay [leaf_delay]
    }
    puts [format "out_clk_fwd leaf %s %s: %d delay cells, leaf delay %.3f ns, worst slew %.0f ps (%s) over %d pins" \
        $mode $corner [llength [get_cells -quiet out_clk_fwd_delay_*]] $delay [expr {$worst_slew * 1000}] \
        $worst_pin [llength $leaf_pins]]

    foreach failure $failures {
        puts "  $failure"
    }
    if {[llength $failures] > 0} {
        error "output window $mode $corner: [llength $failures] failures"
    }
} else {
    error "STEP must be measure, insert or report, not $step"
}
