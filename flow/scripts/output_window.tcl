# Output window: delay on the out_clk_fwd leaf that centres the output bus in
# the receiver's window, with a shorter tap of it for bist (STEP is measure,
# insert, report or final; MODE and CORNER as the step needs)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set step $::env(STEP)
set driver_cell sg13g2_buf_8
set long_cell sg13g2_dlygate4sd3_1
set short_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set trims {{0 0} {0 1} {0 2} {1 0} {1 1} {1 2} {2 0} {2 1} {2 2}}
set most_long_cells 12
set window_margin 0.3
# The report after the trees reads the placement estimate, which is not the
# sign-off figure: run 17 read func hold +0.354 ns there and +0.343 ns at
# sign-off, and a later trial read +0.295 ns there. That step fails under
# stage_margin, and the final step holds the target window_margin on the
# final layout with its extracted parasitics.
set stage_margin 0.25
# The insert step chooses from the measured table with two allowances. The
# first build of the tap read the slow-corner hold 34 ps (func) and 22 ps
# (bist) below what the table expected for the chain it built, so a chain
# must keep hold_allowance more than the margin. From the clock-tree stage to
# sign-off, run 17's output setup grew by +0.114 to +0.185 ns and its hold
# moved by -0.011 to +0.020 ns, so setup is counted with setup_gain, and the
# chain, balanced for sign-off, leans to hold at the clock-tree stage.
set hold_allowance 0.05
set setup_gain 0.10
set leaf_slew_limit(slow) 0.185
set leaf_slew_limit(typ) 0.150
set leaf_slew_limit(fast) 0.150

# The tap mux is named like the root muxes, so that the flow constraints,
# which hold every u_*_clock_mux.u_mux/S at 0 while test_mode is left free,
# time the full chain in the later stages as well.
set tap_cell sg13g2_mux2_2
set tap_mux u_fwd_clock_mux.u_mux
set select_cell sg13g2_buf_4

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

# One cell more ahead of an input pin of the leaf, joined to its net by the
# pin named in through. The leaf's cells stand in a line beside the leaf
# buffer, one 5 um slot each, so that the trial chains see the wires that the
# legalized chain will have.
proc add_leaf_cell {master name input {through A}} {
    set block [ord::get_db_block]
    set net [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm $through] connect $net
    [$inst findITerm X] connect $output
    $input connect $output
    incr ::leaf_slots
    lassign [[$block findInst clkbuf_out_clk_fwd] getLocation] x y
    $inst setLocation [expr {$x + $::leaf_slots * 5 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus PLACED
    return [$inst findITerm $through]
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

# Tap select
# No net keeps the name bist_mode after synthesis, so the decode is found as
# the one net that reaches every SRAM BIST enable through buffers alone. The
# leaf is about 0.8 mm from the decode gate, so the select gets a buffer of
# its own beside that gate.
proc add_tap_select {} {
    global select_cell
    set block [ord::get_db_block]
    set decodes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match *_BIST_EN [[$iterm getMTerm] getName]]} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver eq "NULL"} {
                error "[$iterm getName] is driven by no cell"
            }
            dict set decodes [[$driver getNet] getName] $driver
        }
    }
    if {[dict size $decodes] != 1} {
        error "the SRAM BIST enables come from [dict size $decodes] decode nets ([dict keys $decodes]), one expected"
    }
    set decode [lindex [dict values $decodes] 0]
    set decode_gate [$decode getInst]
    puts "tap select from [[$decode getNet] getName], the output of [$decode_gate getName] ([[$decode_gate getMaster] getName])"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $select_cell] out_clk_fwd_select]
    set net [odb::dbNet_create $block out_clk_fwd_select_net]
    [$inst findITerm A] connect [$decode getNet]
    [$inst findITerm X] connect $net
    $inst setLocation {*}[$decode_gate getLocation]
    $inst setPlacementStatus PLACED
    return $net
}

# Tap mux ahead of the driver, with the chain on the input named in through
# and the other input on the leaf buffer's net
proc add_tap_mux {through} {
    global tap_cell tap_mux
    set block [ord::get_db_block]
    set input [add_leaf_cell $tap_cell $tap_mux [add_leaf_driver] $through]
    set mux [$input getInst]
    set other [dict get {A0 A1 A1 A0} $through]
    [$mux findITerm $other] connect [[[$block findInst clkbuf_out_clk_fwd] findITerm X] getNet]
    [$mux findITerm S] connect [add_tap_select]
    return $input
}

# Delay from the leaf buffer's output to the driver's input
proc leaf_delay {} {
    set start [get_property [get_pins clkbuf_out_clk_fwd/X] arrival_max_rise]
    set end [get_property [get_pins out_clk_fwd_driver/A] arrival_max_rise]
    return [expr {$end - $start}]
}

# Expected leaf delay, setup and hold of one mode at one corner, for a count
# of long cells and a count of each short cell
proc expected {mode corner long trim} {
    global measured short_cells
    lassign $measured($mode,$corner,$long) delay setup hold
    foreach cell $short_cells count $trim {
        lassign $measured($mode,$corner,$cell) step_delay step_setup step_hold
        set delay [expr {$delay + $count * $step_delay}]
        set setup [expr {$setup + $count * $step_setup}]
        set hold [expr {$hold + $count * $step_hold}]
    }
    return [list $delay $setup $hold]
}

if {$step eq "measure"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    if {$mode ni {func bist}} {
        error "the leaf is measured in func and bist, not $mode"
    }
    set table_file $reports/5_2_output_window_measure_${mode}_$corner.txt
    file delete $table_file
    load_corners $build/5_1_cts.odb $corner
    set_routing
    set ::clock_tree_built 1
    read_sdc flow/sdc/comal_odc_$mode.sdc
    set table [open $table_file w]

    # Mux
    # func times the trial chains through A0 and bist through A1, each with
    # the select that test_mode gives it.
    set input [add_tap_mux [dict get {func A0 bist A1} $mode]]
    estimate_parasitics -placement
    set select [sta::pin_sim_logic_value [get_pins $tap_mux/S]]
    if {$select ne [dict get {func 0 bist 1} $mode]} {
        error "the tap select is $select in $mode"
    }

    # Receive setup
    # bist is measured with no receive setup, and the insert step chooses it.
    # The constraints' own value is kept in the table.
    if {$mode eq "bist"} {
        set with_receive [lindex [bus_window] 0 0]
        set_output_delay -clock out_clk_fwd -max 0.0 [get_ports {out_data[*] out_valid}]
        puts $table [format "receive\t%.4f" [expr {[lindex [bus_window] 0 0] - $with_receive}]]
    }

    # Window for each length of the long-cell chain
    # Each new cell goes in at the head of the chain. The trial leaf stays in
    # this session, which writes no database.
    for {set count 0} {$count <= $most_long_cells} {incr count} {
        if {$count > 0} {
            set input [add_leaf_cell $long_cell out_clk_fwd_trial_$count $input]
        }
        estimate_parasitics -placement
        lassign [bus_window] setup hold
        puts $table [format "chain\t%d\t%.4f\t%.4f\t%.4f" $count [leaf_delay] [lindex $setup 0] [lindex $hold 0]]
        puts [format "%s %s corner, %2d long cells: leaf delay %.3f ns, setup %+.3f (%s), hold %+.3f (%s)" \
            $mode $corner $count [leaf_delay] {*}$setup {*}$hold]
    }

    # Steps of the short cells at the head of the chain
    foreach cell $short_cells {
        set before [list [leaf_delay] [lindex $setup 0] [lindex $hold 0]]
        set input [add_leaf_cell $cell out_clk_fwd_trial_$cell $input]
        estimate_parasitics -placement
        lassign [bus_window] setup hold
        set steps [lmap value [list [leaf_delay] [lindex $setup 0] [lindex $hold 0]] base $before {expr {$value - $base}}]
        puts $table [format "step\t%s\t%.4f\t%.4f\t%.4f" $cell {*}$steps]
        puts [format "%s %s corner, %s: %.3f ns more leaf delay, setup %+.3f, hold %+.3f" $mode $corner $cell {*}$steps]
    }
    close $table
} elseif {$step eq "insert"} {
    load_corners $build/5_1_cts.odb typ
    set_routing

    # Measured chains and steps
    foreach mode {func bist} {
        foreach corner {slow typ fast} {
            set file $reports/5_2_output_window_measure_${mode}_$corner.txt
            set channel [open $file]
            set lines [split [string trim [read $channel]] "\n"]
            close $channel
            if {$mode eq "bist"} {
                if {![regexp {^receive\t(-?[0-9.]+)$} [lindex $lines 0] -> constrained_receive]} {
                    error "unparsed line in $file: [lindex $lines 0]"
                }
                set lines [lrange $lines 1 end]
            }
            set wanted {}
            for {set count 0} {$count <= $most_long_cells} {incr count} {
                lappend wanted [list chain $count]
            }
            foreach cell $short_cells {
                lappend wanted [list step $cell]
            }
            if {[llength $lines] != [llength $wanted]} {
                error "$file holds [llength $lines] window lines, [llength $wanted] expected"
            }
            foreach line $lines key $wanted {
                if {![regexp {^(\S+)\t(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> kind name delay setup hold]
                    || [list $kind $name] ne $key} {
                    error "unparsed line in $file: $line"
                }
                set measured($mode,$corner,$name) [list $delay $setup $hold]
            }
        }
    }

    # Tap
    # The tap is the head of the chain, up to the cell whose output goes to
    # the mux's A1. It must keep the hold margin and hold_allowance at every
    # corner. Its receive setup is then the largest in 0.1 ns steps that keeps
    # the setup margin at every corner with setup_gain, and of the taps that
    # allow the same value the one with the largest worst slack is kept.
    set best ""
    for {set long 0} {$long <= $most_long_cells} {incr long} {
        foreach trim $trims {
            set worst_setup ""
            set worst_hold ""
            foreach corner {slow typ fast} {
                lassign [expected bist $corner $long $trim] delay setup hold
                if {$worst_setup eq "" || $setup < $worst_setup} {
                    set worst_setup $setup
                }
                if {$worst_hold eq "" || $hold < $worst_hold} {
                    set worst_hold $hold
                }
            }
            if {$worst_hold - $hold_allowance < $window_margin} {
                continue
            }
            set receive [expr {floor(($worst_setup + $setup_gain - $window_margin) * 10 + 1e-6) / 10.0}]
            set margin [expr {min($worst_hold - $hold_allowance, $worst_setup + $setup_gain - $receive)}]
            if {$best eq "" || $receive > [lindex $best 0] + 0.01
                || ($receive > [lindex $best 0] - 0.01 && $margin > [lindex $best 1] + 0.001)} {
                set best [list $receive $margin $long $trim]
            }
        }
    }
    if {$best eq ""} {
        error "no tap keeps $window_margin ns of bist hold at every corner"
    }
    lassign $best receive tap_margin tap_long tap_trim
    if {$tap_long == $most_long_cells} {
        error "the bist tap wants $most_long_cells long delay cells or more, the end of the measured table"
    }
    if {$receive < 0.1} {
        error [format "the bist tap leaves %.1f ns of receive setup" $receive]
    }

    # Chain
    # The cells after the tap complete the func chain. Long cells set the delay
    # and at most two of each short cell trim it. The chain kept is the one
    # whose worst func slack over both checks and every corner is largest,
    # with setup_gain added to setup and hold_allowance taken from hold. It
    # cannot centre every corner at once, because the chain grows about 2.3
    # times from the fast corner to the slow one, while the centre of the
    # window moves by about 1.3 times. The same spread is why bist, whose
    # window is 0.83 ns earlier, needs a tap of its own.
    set best ""
    for {set long $tap_long} {$long <= $most_long_cells} {incr long} {
        foreach trim $trims {
            set total [lmap tap_count $tap_trim count $trim {expr {$tap_count + $count}}]
            set margin ""
            foreach corner {slow typ fast} {
                lassign [expected func $corner $long $total] delay setup hold
                set worst [expr {min($setup + $setup_gain, $hold - $hold_allowance)}]
                if {$margin eq "" || $worst < $margin} {
                    set margin $worst
                }
            }
            if {$best eq "" || $margin > [lindex $best 0] + 0.001} {
                set best [list $margin $long $trim $total]
            }
        }
    }
    lassign $best margin long trim total
    if {$long == $most_long_cells} {
        error "the window wants $most_long_cells long delay cells or more, the end of the measured table"
    }
    set tap_chain [lrepeat $tap_long $long_cell]
    foreach cell $short_cells count $tap_trim {
        lappend tap_chain {*}[lrepeat $count $cell]
    }
    set chain $tap_chain
    lappend chain {*}[lrepeat [expr {$long - $tap_long}] $long_cell]
    foreach cell $short_cells count $trim {
        lappend chain {*}[lrepeat $count $cell]
    }
    puts [format "out_clk_fwd leaf: %d delay cells (%s), worst func slack %+.3f ns expected with the allowances" \
        [llength $chain] [join $chain " "] $margin]
    puts [format "bist tap after %d cells: %.1f ns receive setup, worst bist slack %+.3f ns expected with the allowances" \
        [llength $tap_chain] $receive $tap_margin]
    foreach corner {slow typ fast} {
        lassign [expected func $corner $long $total] delay setup hold
        lassign [expected bist $corner $tap_long $tap_trim] tap_delay tap_setup tap_hold
        puts [format "  %s corner: func leaf %.3f ns, setup %+.3f, hold %+.3f; bist leaf %.3f ns, setup %+.3f, hold %+.3f expected" \
            $corner $delay $setup $hold $tap_delay [expr {$tap_setup - $receive}] $tap_hold]
    }
    if {$constrained_receive > $receive + 0.001} {
        error [format "the bist constraints use a %.2f ns receive setup, the tap allows %.1f ns" \
            $constrained_receive $receive]
    } elseif {$constrained_receive < $receive - 0.001} {
        puts [format "the bist constraints use a %.2f ns receive setup, the tap would allow %.1f ns" \
            $constrained_receive $receive]
    }

    # Leaf
    # The chain is built from the mux back to the leaf buffer, numbered from
    # the head, and A1 then moves to the net where the tap's cells end.
    set input [add_tap_mux A0]
    set tap_input $input
    set index [llength $chain]
    foreach cell [lreverse $chain] {
        set input [add_leaf_cell $cell out_clk_fwd_delay_$index $input]
        if {$index == [llength $tap_chain] + 1} {
            set tap_input $input
        }
        incr index -1
    }
    set tap_pin [[[ord::get_db_block] findInst $tap_mux] findITerm A1]
    $tap_pin disconnect
    $tap_pin connect [$tap_input getNet]
    global_connect
    detailed_placement
    check_placement -verbose
    write_db $build/5_cts.odb
} elseif {$step in {report final}} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    if {$mode ni {func scan bist} || $corner ni {slow typ fast}} {
        error "no such mode or corner: $mode $corner"
    }
    if {$step eq "report"} {
        load_corners $build/5_cts.odb $corner
        set_routing
        set ::clock_tree_built 1
        read_sdc flow/sdc/comal_odc_$mode.sdc
        estimate_parasitics -placement
        set margin $stage_margin
        set report_file $reports/5_4_output_window_${mode}_$corner.rpt
    } else {
        # Final layout, its extraction at the corner as sign-off scales it
        set spef [dict get [list slow $build/6_final_slow.spef typ $build/6_final.spef fast $build/6_final_fast.spef] $corner]
        foreach file [list $build/6_final.odb $spef] {
            if {![file isfile $file]} {
                error "no file $file"
            }
        }
        load_corners $build/6_final.odb $corner
        set ::clock_tree_built 1
        read_sdc flow/sdc/comal_odc_$mode.sdc
        read_spef $spef
        set margin $window_margin
        set report_file $reports/6_output_window_${mode}_$corner.rpt
    }
    set block [ord::get_db_block]
    set failures {}

    # Per-bit window
    set report [open $report_file w]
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
            if {$slack < $margin} {
                lappend failures [format "%s %s slack %+.3f, under %+.2f" $name $check $slack $margin]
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
    puts [format "output window%s %s %s: setup %+.3f (%s) to %+.3f (%s), hold %+.3f (%s) to %+.3f (%s), %d bits" \
        [expr {$step eq "final" ? " final" : ""}] $mode $corner {*}[lindex $setups 0] {*}[lindex $setups end] {*}[lindex $holds 0] {*}[lindex $holds end] \
        [llength $setups]]

    # Tap select
    # Case analysis on test_mode must reach the select, so that only the
    # mode's own input of the mux is timed: A1 in bist, A0 otherwise.
    set mux [$block findInst $tap_mux]
    set tap ""
    if {$mux eq "NULL"} {
        lappend failures "the out_clk_fwd leaf has no tap mux"
    } else {
        set wanted [expr {$mode eq "bist" ? "A1" : "A0"}]
        set select [sta::pin_sim_logic_value [get_pins $tap_mux/S]]
        if {$select ne [expr {$mode eq "bist" ? 1 : 0}]} {
            lappend failures "the tap select is $select"
        }
        foreach input {A0 A1} {
            set edges [get_timing_edges -from [get_pins $tap_mux/$input] -to [get_pins $tap_mux/X]]
            set timed [expr {[llength $edges] == 1 && ![[lindex $edges 0] is_disabled_constant]}]
            if {$timed != ($input eq $wanted)} {
                lappend failures "the tap mux input $input is [expr {$timed ? {timed} : {not timed}}]"
            }
        }
        set tap [[[[$mux findITerm A1] getNet] getFirstOutput] getName]
    }

    # Leaf path slew
    set leaf_pins {}
    foreach pattern [list clkbuf_out_clk_fwd out_clk_fwd_delay_* $tap_mux out_clk_fwd_driver] {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin {A A0 A1 X} {
                lappend leaf_pins {*}[get_pins -quiet [get_full_name $cell]/$pin]
            }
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
    puts [format "out_clk_fwd leaf %s %s: %d delay cells, bist tap at %s, leaf delay %.3f ns, worst slew %.0f ps (%s) over %d pins" \
        $mode $corner [llength [get_cells -quiet out_clk_fwd_delay_*]] $tap $delay [expr {$worst_slew * 1000}] \
        $worst_pin [llength $leaf_pins]]

    foreach failure $failures {
        puts "  $failure"
    }
    if {[llength $failures] > 0} {
        error "output window $step $mode $corner: [llength $failures] failures"
    }
    puts "output window $step $mode $corner: PASS, every bit at least [format %+.2f $margin] ns"
} else {
    error "STEP must be measure, insert, report or final, not $step"
}
