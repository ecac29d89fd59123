# Clock network slews of the final comal_odc at one corner (CORNER is slow, typ
# or fast) in one mode (MODE is func, scan or bist)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

proc fail {message} {
    global corner mode
    puts "clock slew $corner $mode: FAIL, $message"
    exit 1
}

# Limits
# Sign-off holds 150 ps at the typical corner. The slow corner takes the trees'
# own target that the specification (Clocks) scales from it, and the fast
# corner keeps the typical limit. SLEW_LIMIT replaces the corner's limit (ns).
set limits {slow 0.185 typ 0.150 fast 0.150}
if {![dict exists $limits $corner] || $mode ni {func scan bist}} {
    fail "no such corner or mode"
}
set limit [dict get $limits $corner]
if {[info exists ::env(SLEW_LIMIT)]} {
    set limit $::env(SLEW_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
    fail "limit $limit is no time"
}

# Final layout
set database $build/6_final.odb
set spef [dict get [list slow $build/6_final_slow.spef typ $build/6_final.spef fast $build/6_final_fast.spef] $corner]
set sdc flow/sdc/comal_odc_$mode.sdc
foreach file [list $database $spef $sdc] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
load_corners $database $corner
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Clock pad core pins
# The walk starts at the core-side output of the pad behind each clock port,
# so the pad's own pin with its board transition is left out.
set starts {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input"} {
            continue
        }
        set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        foreach pad_pin [get_pins -of_objects [get_nets [$port_net getName]]] {
            if {[get_property $pad_pin is_port]} {
                continue
            }
            set pad [get_cells -of_objects $pad_pin]
            foreach core_pin [get_pins -of_objects $pad -filter "direction == output"] {
                if {[llength [get_timing_edges -from $pad_pin -to $core_pin]] > 0} {
                    lappend starts $core_pin
                }
            }
        }
    }
}
if {[llength $starts] == 0} {
    fail "no clock pad found"
}

# Clock networks
# A load pin ends the walk unless a combinational arc leads from it to a
# connected output of its cell, as through buffers, inverters, clock gates and
# muxes. The tree builder's dummy loads leave their outputs open. An output
# that drives a port is a pad's outside pin, so the walk stops there.
set slews [dict create]
set drivers [dict create]
set queue $starts
while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver_name [get_full_name $driver]
    if {[dict exists $slews $driver_name]} {
        continue
    }
    dict set slews $driver_name [get_property $driver slew_max]
    dict set drivers $driver_name 1
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $slews $load_name]} {
            continue
        }
        dict set slews $load_name [get_property $load slew_max]
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            set through 0
            foreach edge [get_timing_edges -from $load -to $output] {
                if {[string match "* combinational" [get_full_name $edge]]} {
                    set through 1
                }
            }
            set output_net [[sta::sta_to_db_pin $output] getNet]
            if {$through && $output_net ne "NULL" && [llength [$output_net getBTerms]] == 0} {
                lappend queue $output
            }
        }
    }
}

# Extraction
# A clock net that the SPEF does not cover, as from an older layout, would be
# timed without its wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
    if {[dict exists $drivers [string trim $line]]} {
        if {[incr bare] <= 10} {
            puts "  no parasitics: [string trim $line]"
        }
    }
}
if {$bare > 0} {
    fail "$bare clock nets without parasitics in $spef"
}

# Register clock pins off the walk
# Every register and latch clock pin must have been reached, or the walk has
# missed part of a tree. The spare flops are the exception, with their clock
# on a tie cell, which has no inputs.
set missed 0
foreach pin [all_registers -clock_pins] {
    if {[dict exists $slews [get_full_name $pin]]} {
        continue
    }
    set tied 0
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] == 0} {
                set tied 1
            }
        }
    }
    if {!$tied && [incr missed] <= 10} {
        puts "  off the walk: [get_full_name $pin]"
    }
}

# Slews against the limit
set worst_name ""
set worst 0.0
set over {}
dict for {name slew} $slews {
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    if {$slew > $worst || $worst_name eq ""} {
        set worst $slew
        set worst_name $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}
foreach pin [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "  over %-60s %.3f ns" {*}$pin]
}
set verdict [expr {[llength $over] == 0 && $missed == 0 && [dict size $slews] > 0 ? "PASS" : "FAIL"}]
puts [format "clock slew %s %s: %s, %d pins from %d pads, worst %.3f ns at %s, limit %.3f ns, %d over, %d register clock pins off the walk" \
    $corner $mode $verdict [dict size $slews] [llength $starts] $worst $worst_name $limit [llength $over] $missed]
if {$verdict ne "PASS"} {
    exit 1
}
