# Spare sets over the core, sourced by the placement stage after global placement

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_reach 150.0

# Set contents, left to right in one row
# Each tie drives at most six inputs, under the library's default fanout of
# eight. The flop is held in reset with its clock and data low.
set spare_cells {
    tielo sg13g2_tielo
    flop sg13g2_dfrbpq_1
    nor sg13g2_nor2_1
    inv sg13g2_inv_1
    tiehi sg13g2_tiehi
    nand sg13g2_nand2_1
    mux sg13g2_mux2_1
}
set spare_ties {
    flop {D CLK RESET_B} low
    nor {A B} low
    inv {A} low
    nand {A B} high
    mux {A0 A1 S} high
}
set spare_width 0
foreach {kind name} $spare_cells {
    set master [$spare_db findMaster $name]
    if {$master == "NULL"} {
        error "spare cell $name is not in the library"
    }
    set spare_master($kind) $master
    incr spare_width [$master getWidth]
}

# Room for a set
# Rows already stop at the macro halos and the keep-out. A row that reaches
# into either anyway is left out, as is one too short for a whole set.
set spare_blocked {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend spare_blocked [macro_halo_box $inst]
    }
}
lappend spare_blocked [lmap value $keepout {expr {round($value * $spare_dbu)}}]

proc spare_clear {x_low y_low x_high y_high} {
    foreach box $::spare_blocked {
        lassign $box low_x low_y high_x high_y
        if {$x_high > $low_x && $x_low < $high_x && $y_high > $low_y && $y_low < $high_y} {
            return 0
        }
    }
    return 1
}

set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $spare_width && [spare_clear [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
}

# Nearest spot for a set, as {distance x y row}, with x the set's west edge
# snapped to a site. Sets in one row keep two sites apart.
proc spare_spot {target_x target_y} {
    global spare_rows spare_width spare_taken
    set best {}
    foreach row $spare_rows {
        lassign $row row_low row_y row_high row_top orient site
        set centre_y [expr {($row_y + $row_top) / 2.0}]
        set gap [expr {2 * $site}]
        set others {}
        if {[info exists spare_taken($row_y)]} {
            set others $spare_taken($row_y)
        }
        set candidates [list [expr {$target_x - $spare_width / 2.0}]]
        foreach span $others {
            lassign $span low high
            lappend candidates [expr {$low - $gap - $spare_width}] [expr {$high + $gap}]
        }
        foreach x $candidates {
            set x [expr {min(max($x, $row_low), $row_high - $spare_width)}]
            set x [expr {$row_low + int(floor(($x - $row_low) / double($site))) * $site}]
            set free 1
            foreach span $others {
                lassign $span low high
                if {$x + $spare_width + $gap > $low && $x < $high + $gap} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set distance [expr {hypot($x + $spare_width / 2.0 - $target_x, $centre_y - $target_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $row_y $row]
            }
        }
    }
    if {$best eq {}} {
        error "no room left in the rows for a spare set near $target_x $target_y"
    }
    return $best
}

# Placement of one set
# The cells are fixed, so legalization moves the logic around them and the
# coverage computed here still holds after it.
set spare_count 0
set spare_centres {}

proc spare_add {spot} {
    global spare_block spare_cells spare_ties spare_master spare_count spare_centres spare_taken spare_width
    lassign $spot distance x y row
    lassign $row row_low row_y row_high row_top orient
    set index $spare_count
    incr spare_count
    lappend spare_taken($y) [list $x [expr {$x + $spare_width}]]
    lappend spare_centres [list [expr {$x + $spare_width / 2.0}] [expr {($row_y + $row_top) / 2.0}]]

    foreach {kind name} $spare_cells {
        set inst [odb::dbInst_create $spare_block $spare_master($kind) spare_${index}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set cell($kind) $inst
        incr x [$spare_master($kind) getWidth]
    }
    set low [odb::dbNet_create $spare_block spare_${index}_low]
    set high [odb::dbNet_create $spare_block spare_${index}_high]
    [$cell(tielo) findITerm L_LO] connect $low
    [$cell(tiehi) findITerm L_HI] connect $high
    foreach {kind pins level} $spare_ties {
        foreach pin $pins {
            [$cell($kind) findITerm $pin] connect [set $level]
        }
    }
}

# Coverage points
# A 10 um grid over the core outside the keep-out. The sets aim 10 um inside
# the reach, which covers the points between the grid points as well.
set spare_goal [expr {($spare_reach - 10.0) * $spare_dbu}]
set spare_step [expr {round(10.0 * $spare_dbu)}]
set spare_core [$spare_block getCoreArea]
lassign [lmap value $keepout {expr {round($value * $spare_dbu)}}] keep_low_x keep_low_y keep_high_x keep_high_y
set spare_points {}
for {set x [$spare_core xMin]} {$x <= [$spare_core xMax]} {incr x $spare_step} {
    for {set y [$spare_core yMin]} {$y <= [$spare_core yMax]} {incr y $spare_step} {
        if {!($x > $keep_low_x && $x < $keep_high_x && $y > $keep_low_y && $y < $keep_high_y)} {
            lappend spare_points [list $x $y]
        }
    }
}
set spare_nearest [lrepeat [llength $spare_points] 1e12]

proc spare_cover {centre} {
    global spare_points spare_nearest
    lassign $centre centre_x centre_y
    set index 0
    foreach point $spare_points {
        lassign $point x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < [lindex $spare_nearest $index]} {
            lset spare_nearest $index $distance
        }
        incr index
    }
}

# Best reach of each point
# Stacked rows of equal span merge into one area where a set's centre can go.
# A point that no set can come within the aim of, such as one deep over a
# macro, aims 10 um above its best, but no closer than 8 um to the reach,
# since points between the 10 um grid points lie up to 7.1 um away.
set spare_areas {}
foreach row [lsort -real -index 1 $spare_rows] {
    lassign $row row_low row_y row_high row_top
    set low [expr {$row_low + $spare_width / 2.0}]
    set high [expr {$row_high - $spare_width / 2.0}]
    set centre_y [expr {($row_y + $row_top) / 2.0}]
    set key "$row_low $row_high"
    if {[info exists spare_area($key)] && [lindex $spare_area($key) 3] == $row_y} {
        lassign $spare_area($key) area_low area_bottom area_high last_y
        set spare_area($key) [list $area_low $area_bottom $area_high $row_top $centre_y]
    } else {
        if {[info exists spare_area($key)]} {
            lappend spare_areas $spare_area($key)
        }
        set spare_area($key) [list $low $centre_y $high $row_top $centre_y]
    }
}
foreach key [array names spare_area] {
    lappend spare_areas $spare_area($key)
}
set spare_target {}
foreach point $spare_points {
    lassign $point x y
    set best 1e12
    foreach area $spare_areas {
        lassign $area low bottom high top top_centre
        set dx [expr {max(0.0, $low - $x, $x - $high)}]
        set dy [expr {max(0.0, $bottom - $y, $y - $top_centre)}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    lappend spare_target [expr {max($spare_goal, min($best + 10.0 * $spare_dbu, ($spare_reach - 8.0) * $spare_dbu))}]
}

# Square grid
# A square of side a has every point within a / sqrt(2) of its centre.
set spare_side [expr {sqrt(2.0) * $spare_goal}]
set spare_columns [expr {int(ceil([$spare_core dx] / $spare_side))}]
set spare_lines [expr {int(ceil([$spare_core dy] / $spare_side))}]
set spare_pitch_x [expr {[$spare_core dx] / double($spare_columns)}]
set spare_pitch_y [expr {[$spare_core dy] / double($spare_lines)}]
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set line 0} {$line < $spare_lines} {incr line} {
        set x [expr {[$spare_core xMin] + ($column + 0.5) * $spare_pitch_x}]
        set y [expr {[$spare_core yMin] + ($line + 0.5) * $spare_pitch_y}]
        if {$x > $keep_low_x && $x < $keep_high_x && $y > $keep_low_y && $y < $keep_high_y} {
            continue
        }
        spare_add [spare_spot $x $y]
    }
}
puts [format "Spare grid: %d by %d at %.1f by %.1f um, %d sets" $spare_columns $spare_lines \
    [expr {$spare_pitch_x / $spare_dbu}] [expr {$spare_pitch_y / $spare_dbu}] $spare_count]

# Keep-out edges
# The keep-out takes the grid points inside it, so its west and south edges
# get sets of their own.
set edge_count [expr {int(ceil(($keep_high_x - $keep_low_x) / $spare_pitch_x))}]
for {set index 0} {$index < $edge_count} {incr index} {
    set along [expr {$keep_low_y + ($index + 0.5) * ($keep_high_y - $keep_low_y) / $edge_count}]
    spare_add [spare_spot $keep_low_x $along]
    set along [expr {$keep_low_x + ($index + 0.5) * ($keep_high_x - $keep_low_x) / $edge_count}]
    spare_add [spare_spot $along $keep_low_y]
}
foreach centre $spare_centres {
    spare_cover $centre
}

# Gaps
# Grid sets that fell in a macro went to its edge, which can leave the far
# side short. The point furthest over its aim gets a set at its nearest spot,
# until every point is within its aim.
set spare_grid_count $spare_count
while {$spare_count < 4 * $spare_grid_count} {
    set worst -1
    set worst_excess 0
    set index -1
    foreach distance $spare_nearest target $spare_target {
        incr index
        if {$distance - $target > $worst_excess && ![info exists spare_given_up($index)]} {
            set worst $index
            set worst_excess [expr {$distance - $target}]
        }
    }
    if {$worst < 0} {
        break
    }
    lassign [lindex $spare_points $worst] x y
    set spot [spare_spot $x $y]
    if {[lindex $spot 0] > [lindex $spare_target $worst]} {
        set spare_given_up($worst) 1
    }
    spare_add $spot
    spare_cover [lindex $spare_centres end]
}
set worst_distance 0
foreach distance $spare_nearest {
    set worst_distance [expr {max($worst_distance, $distance)}]
}
puts [format "Spare sets: %d (%d on the grid and edges, %d in gaps), worst point %.1f um from a set" \
    $spare_count $spare_grid_count [expr {$spare_count - $spare_grid_count}] [expr {$worst_distance / $spare_dbu}]]

# Supplies first, because global_connect skips dont_touch instances.
# The flop stays free of dont_touch, which would stop the clock tree builder.
global_connect
foreach inst [$spare_block getInsts] {
    if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && $kind ne "flop"} {
        $inst setDoNotTouch 1
    }
}
