# Scan chain stitching by location, sourced by the placement stage after global placement

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_chain_count 8

# Clock trees
# A register belongs to the root above its clock net, through buffers,
# inverters and clock gates. The root muxes start the pixel and output trees.
# A register behind an odd number of inverters samples on the falling edge and
# belongs to the root's falling group, such as out_falling for the beat
# registers.
set ::scan_root([[[$scan_block findInst u_pad_core_clk] findITerm p2c] getNet]) core
set ::scan_root([[[$scan_block findInst u_pix_clock_mux.u_mux] findITerm X] getNet]) pix
set ::scan_root([[[$scan_block findInst u_out_clock_mux.u_mux] findITerm X] getNet]) out

proc scan_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
        if {[info exists ::scan_root($net)]} {
            if {$inverted} {
                return $::scan_root($net)_falling
            }
            return $::scan_root($net)
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input == "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        set net [$input getNet]
    }
    error "register [$inst getName] hangs on no known clock root"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position along a Hilbert curve over the die, so that a run of the sorted
# list is a compact patch and its neighbours sit close together.
proc scan_hilbert {x y} {
    set side 1024
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Scan flops, sorted along the curve within each tree
# Every chain passes the trees in this order, with a lockup latch at each
# change, so a falling-edge flop never follows a rising-edge one directly.
set scan_trees {pix core out out_falling}
set die [$scan_block getDieArea]
set die_width [expr {max([$die dx], [$die dy])}]
foreach tree $scan_trees {
    set scan_sorted($tree) {}
}
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
        continue
    }
    set tree [scan_tree $inst]
    if {$tree ni $scan_trees} {
        error "register [$inst getName] is on the $tree group, which no chain takes"
    }
    lassign [scan_center $inst] x y
    set key [scan_hilbert [expr {int(1023.0 * $x / $die_width)}] [expr {int(1023.0 * $y / $die_width)}]]
    lappend scan_sorted($tree) [list $key $inst]
}
foreach tree $scan_trees {
    set scan_sorted($tree) [lmap entry [lsort -integer -index 0 $scan_sorted($tree)] {lindex $entry 1}]
    puts "Scan flops on the $tree tree: [llength $scan_sorted($tree)]"
}

# Register that drives a pin through buffers and inverters, or NULL
proc scan_driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Chain ends
# Each chain ends on the out_data register of its own bit, or else on the
# falling-edge flop nearest its scan-out mux. The scan outputs then leave on
# the falling edge like the functional bus and keep its window against
# out_clk_fwd, whose pad leaf is delayed for that window.
set scan_end_count [llength $scan_sorted(out_falling)]
set scan_total 0
foreach tree $scan_trees {
    incr scan_total [llength $scan_sorted($tree)]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set mux [$scan_block findInst u_scan_out_mux_$chain]
    if {$mux == "NULL"} {
        error "no scan-out mux u_scan_out_mux_$chain"
    }
    set functional [lsearch -exact $scan_sorted(out_falling) [scan_driving_flop [$mux findITerm A0]]]
    if {$functional >= 0} {
        set chain_end($chain) [lindex $scan_sorted(out_falling) $functional]
        set scan_sorted(out_falling) [lreplace $scan_sorted(out_falling) $functional $functional]
        continue
    }
    set target [scan_center $mux]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $scan_sorted(out_falling)]} {incr index} {
        set distance [scan_distance $target [scan_center [lindex $scan_sorted(out_falling) $index]]]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "too few falling-edge flops on the output tree to end $scan_chain_count chains"
    }
    set chain_end($chain) [lindex $scan_sorted(out_falling) $best]
    set scan_sorted(out_falling) [lreplace $scan_sorted(out_falling) $best $best]
}

# Chain lengths
# Every chain takes an equal share of each tree, pixel flops first and the
# falling-edge output flops last, so each chain changes trees three times.
foreach tree $scan_trees {
    set taken($tree) 0
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$scan_total / $scan_chain_count + ($chain < $scan_total % $scan_chain_count)}]
    foreach tree {pix out} {
        set count [llength $scan_sorted($tree)]
        set share($tree) [expr {$count / $scan_chain_count + ($chain < $count % $scan_chain_count)}]
    }
    set share(out_falling) [expr {$scan_end_count / $scan_chain_count + ($chain < $scan_end_count % $scan_chain_count)}]
    set share(core) [expr {$length - $share(pix) - $share(out) - $share(out_falling)}]
    incr share(out_falling) -1
    foreach tree $scan_trees {
        set segment($chain,$tree) [lrange $scan_sorted($tree) $taken($tree) [expr {$taken($tree) + $share($tree) - 1}]]
        incr taken($tree) $share($tree)
    }
}
if {$taken(core) != [llength $scan_sorted(core)]} {
    error "core tree split into $taken(core) of [llength $scan_sorted(core)] flops"
}

# Stitching
set latch_master [$scan_db findMaster sg13g2_dllrq_1]
set tie_master [$scan_db findMaster sg13g2_tiehi]
set scan_record [open $build/scan_chains.txt w]
puts $scan_record "chain\tposition\tinstance\ttree"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [[[$scan_block findInst u_pad_pix_data_$chain] findITerm p2c] getNet]
    set mux [$scan_block findInst u_scan_out_mux_$chain]
    if {$scan_in == "NULL" || $mux == "NULL"} {
        error "chain $chain has no scan-in pad net or no scan-out mux"
    }
    set here [scan_center [$scan_block findInst u_pad_pix_data_$chain]]
    set end [scan_center $chain_end($chain)]

    # Each segment runs in the direction that starts nearest the last flop, and
    # the falling-edge segment in the one that also ends nearest the chain end.
    set order {}
    foreach tree $scan_trees {
        set flops $segment($chain,$tree)
        if {[llength $flops] == 0} {
            if {$tree eq "out_falling"} {
                lappend order [list $chain_end($chain) out_falling]
            }
            continue
        }
        set first [scan_center [lindex $flops 0]]
        set last [scan_center [lindex $flops end]]
        set forward [scan_distance $here $first]
        set backward [scan_distance $here $last]
        if {$tree eq "out_falling"} {
            incr forward [scan_distance $last $end]
            incr backward [scan_distance $first $end]
        }
        if {$backward < $forward} {
            set flops [lreverse $flops]
        }
        if {$tree eq "out_falling"} {
            lappend flops $chain_end($chain)
        }
        foreach inst $flops {
            lappend order [list $inst $tree]
        }
        set here [scan_center [lindex $flops end]]
    }

    set previous_net $scan_in
    set previous_inst NULL
    set previous_tree ""
    set position 0
    set lockups 0
    foreach entry $order {
        lassign $entry inst tree
        # A latch that opens on the low phase of the launching clock holds the
        # bit for half a period, so skew between two trees cannot race it.
        # Into the falling-edge group the same latch also keeps the bit from
        # before the last rising edge until the falling flop samples it.
        # Without it that flop would take the bit its predecessor has just
        # taken, and the chain would lose one.
        if {$previous_inst != "NULL" && $tree ne $previous_tree} {
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $scan_block $latch_master $name]
            set tie [odb::dbInst_create $scan_block $tie_master ${name}_tie]
            set high [odb::dbNet_create $scan_block ${name}_high]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [scan_output_net $latch Q]
            lassign [$previous_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts $scan_record "$chain\t$position\t$name\tlockup"
            incr position
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        puts $scan_record "$chain\t$position\t[$inst getName]\t$tree"
        incr position
        set previous_net [scan_output_net $inst Q]
        set previous_inst $inst
        set previous_tree $tree
    }

    # The chain end takes the place of the tie on the scan-out mux.
    set tie [$scan_block findInst u_scan_out_tie_$chain]
    set select [$mux findITerm A1]
    $select disconnect
    $select connect $previous_net
    if {$tie != "NULL"} {
        set tie_net [[$tie findITerm L_LO] getNet]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        if {$tie_net != "NULL" && [$tie_net getITermCount] == 0 && [$tie_net getBTermCount] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    puts "Scan chain $chain: [expr {$position - $lockups}] flops, $lockups lockup latches"
}
close $scan_record

# The new latches and ties join the supplies.
global_connect
