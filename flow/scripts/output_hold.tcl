# Hold repair of the output bus against the forwarded clock, at the fast corner alone

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/5_1_cts.odb fast
set_routing
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement
report_corners 5_2_output_hold_unrepaired

# Delay chains
# The data pads fall about 0.6 ns faster than the clock pad rises, so every
# output needs about 1.5 ns of delay ahead of its pad to keep the 1.0 ns hold.
# repair_timing leaves these endpoints alone because the pad-to-port nets
# are fixed, so delay cells go in front of each pad input by hand.
# Every picosecond added here costs about 2.2 at the slow corner, where the
# south-east outputs have least setup slack, so each chain is cut close to
# the target: long delay cells first, then the shortest cell that covers the
# rest. Fast-corner delays in these chains, from the Liberty tables at their
# light loads, are below.
set hold_target 0.08
set long_cell {sg13g2_dlygate4sd3_1 0.26}
set short_cells {{sg13g2_buf_1 0.06} {sg13g2_dlygate4sd1_1 0.11} {sg13g2_dlygate4sd2_1 0.15}}
set block [ord::get_db_block]

proc output_pad {name} {
    global block
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $name"
}

proc hold_slack {port} {
    set ends [find_timing_paths -to $port -path_delay min]
    if {[llength $ends] == 0} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc add_delay {name cell} {
    global added
    set base [string map {[ _ ] {}} $name]
    set index [incr added($name)]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [output_pad $name]/c2p] \
        -buffer_name hold_${base}_$index -net_name hold_${base}_net_$index
}

set inserted 0
foreach port [get_ports {out_data[*] out_valid}] {
    set name [get_full_name $port]
    set added($name) 0
    set slack [hold_slack $port]
    if {$slack eq ""} {
        puts "$name has no hold path"
        continue
    }
    set need [expr {$hold_target - $slack}]
    set chain {}
    lassign $long_cell cell delay
    while {$need > 0 && $need >= $delay} {
        lappend chain $cell
        set need [expr {$need - $delay}]
    }
    if {$need > 0} {
        set fine $cell
        foreach short $short_cells {
            lassign $short short_cell short_delay
            if {$short_delay >= $need} {
                set fine $short_cell
                break
            }
        }
        lappend chain $fine
    }
    foreach cell $chain {
        add_delay $name $cell
    }
    incr inserted [llength $chain]
    puts [format "%-14s slack %6.3f, chain %s" $name $slack $chain]
}

# Ports that still fall short after the chain is timed get one short cell more.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set short 0
    foreach port [get_ports {out_data[*] out_valid}] {
        set name [get_full_name $port]
        set slack [hold_slack $port]
        if {$slack ne "" && $slack < $hold_target - 0.02} {
            add_delay $name sg13g2_buf_1
            incr inserted
            incr short
            puts [format "%-14s slack %6.3f after its chain, one sg13g2_buf_1 more" $name $slack]
        }
    }
    if {$short == 0} {
        break
    }
}
puts "Inserted $inserted delay cells ahead of the output pads"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 5_2_output_hold
write_db $build/5_cts.odb
