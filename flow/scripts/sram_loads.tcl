# Load on every SRAM output pin of the final comal_odc, at the slow corner with
# its scaled extraction, and the distance to the register that captures it

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/6_final.odb slow
set ::clock_tree_built 1
read_stage_sdc
read_spef $build/6_final_slow.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_load {name} {
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "no total capacitance for $name"
    }
    return $load
}

# Output limits of each SRAM, by bus, from its slow Liberty
foreach lib $corner_libs(slow) {
    set master [file rootname [file tail $lib]]
    if {![regexp {^(RM_IHPSG13_\w+_bist)_slow} $master -> master]} {
        continue
    }
    set lib_file [open $lib]
    set text [read $lib_file]
    close $lib_file
    foreach {match bus body} [regexp -all -inline {bus\((\w+)\)\s*\{([^\{\}]*)} $text] {
        if {[regexp {direction\s*:\s*output} $body] && [regexp {max_capacitance\s*:\s*([0-9.]+)} $body -> limit]} {
            set output_limit($master,$bus) $limit
        }
    }
}

set rows {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set bus [lindex [split [[$iterm getMTerm] getName] {[}] 0]
        set key [[$macro getMaster] getName],$bus
        if {![info exists output_limit($key)]} {
            error "no output limit for $key in the slow Liberty"
        }
        set limit $output_limit($key)
        lassign [$iterm getAvgXY] found pin_x pin_y
        set reach 0
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lassign [$other getAvgXY] found x y
                set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
        }
        lappend rows [list [$iterm getName] [net_load [$net getName]] $limit [expr {double($reach) / $dbu}]]
    }
}

set report [open $reports/6_final_sram_loads.rpt w]
puts $report [format "%-44s %9s %9s %9s" pin "load fF" "limit fF" "reach um"]
set over 0
set total 0.0
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row name load limit reach
    puts $report [format "%-44s %9.2f %9.2f %9.1f" $name [expr {$load * 1000}] [expr {$limit * 1000}] $reach]
    set total [expr {$total + $load}]
    if {$load > $limit} {
        incr over
    }
}
set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
set summary [format "SRAM outputs: %d pins, worst %s %.2f fF of %.2f fF, mean %.2f fF, %d over their limit" \
    [llength $rows] [lindex $worst 0] [expr {[lindex $worst 1] * 1000}] [expr {[lindex $worst 2] * 1000}] \
    [expr {$total * 1000 / [llength $rows]}] $over]
puts $report $summary
close $report
puts $summary
