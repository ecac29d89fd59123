# Metal fill of the routed comal_odc, or of a window of it, as grounded wires, its extraction and its timing

# The scratch databases and SPEFs go to a folder of their own unless
# COMAL_BUILD names another, never to the main build.
if {![info exists ::env(COMAL_BUILD)]} {
    set ::env(COMAL_BUILD) build/fill_window
}
source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set step $::env(STEP)
set name $::env(NAME)
set layout build/release2/6_final.odb
if {[info exists ::env(LAYOUT)]} {
    set layout $::env(LAYOUT)
}
set window {}
if {[info exists ::env(WINDOW)]} {
    set window [split $::env(WINDOW) ,]
    if {[llength $window] != 4} {
        error "WINDOW is x_low,y_low,x_high,y_high in um, not $::env(WINDOW)"
    }
}

proc window_box {block} {
    global window
    set dbu [$block getDbUnitsPerMicron]
    return [lmap value $window {expr {round($value * $dbu)}}]
}

if {$step eq "extract"} {
    load_corners $layout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Net table
    # Each routed signal net gets the share of its wire length inside the
    # window and the layer that carries most of that length.
    if {$window ne ""} {
        lassign [window_box $block] x_low y_low x_high y_high
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        set table [open $build/${name}_nets.csv w]
        puts $table "net,length_um,inside,layers"
        set listed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set total 0
            set inside 0
            set by_layer [dict create]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $segment]} {
                    set shape [$segment cget -shape]
                    if {[$shape isVia]} {
                        continue
                    }
                    set low_x [$shape xMin]
                    set low_y [$shape yMin]
                    set high_x [$shape xMax]
                    set high_y [$shape yMax]
                    set length [expr {max($high_x - $low_x, $high_y - $low_y)}]
                    set total [expr {$total + $length}]
                    dict incr by_layer [[$shape getTechLayer] getName] $length
                    set clip_x [expr {min($high_x, $x_high) - max($low_x, $x_low)}]
                    set clip_y [expr {min($high_y, $y_high) - max($low_y, $y_low)}]
                    if {$clip_x >= 0 && $clip_y >= 0} {
                        set inside [expr {$inside + max($clip_x, $clip_y)}]
                    }
                }
            }
            if {$inside == 0 || $total == 0} {
                continue
            }
            set main_layer [lindex [lsort -stride 2 -index 1 -integer -decreasing $by_layer] 0]
            puts $table [format "%s,%.2f,%.4f,%s" [$net getName] [expr {double($total) / $dbu}] \
                [expr {double($inside) / $total}] $main_layer]
            incr listed
        }
        close $table
        puts "Net table: $listed nets with wire in the window, written to $build/${name}_nets.csv"
    }

    # Fill as a grounded special net
    # OpenRCX takes the special wires of every supply net as fixed shapes
    # around the signal wires, so fill tied to ground is the upper bound. Fill
    # left floating couples in series through its neighbours and adds less.
    if {[info exists ::env(FILL)]} {
        set tech [ord::get_db_tech]
        set fill_net [odb::dbNet_create $block FILL_GROUND]
        $fill_net setSpecial
        $fill_net setSigType GROUND
        set fill_wire [odb::dbSWire_create $fill_net ROUTED]
        set counts [dict create]
        set shapes [open $::env(FILL)]
        while {[gets $shapes line] >= 0} {
            if {[string match "#*" $line] || [string trim $line] eq ""} {
                continue
            }
            lassign $line layer_name x1 y1 x2 y2
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                error "fill shape on $layer_name, which is no routing layer"
            }
            odb::dbSBox_create $fill_wire $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] FILLWIRE
            dict incr counts $layer_name
        }
        close $shapes
        set added [llength [$fill_wire getWires]]
        if {$added == 0} {
            error "$::env(FILL) holds no fill shape"
        }
        dict for {layer_name count} $counts {
            puts [format "Fill on %-9s %6d shapes" $layer_name $count]
        }
        puts "Fill: $added shapes on FILL_GROUND ([$fill_net getSigType], special [$fill_net isSpecial])"
        write_db $build/${name}.odb
    }

    write_corner_spefs $build/$name
} elseif {$step eq "timing"} {
    # One corner and one mode alone in the session, as at sign-off
    set corner slow
    if {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
    }
    set mode func
    if {[info exists ::env(MODE)]} {
        set mode $::env(MODE)
    }
    set sdc flow/sdc/comal_odc_$mode.sdc
    if {![file exists $sdc]} {
        error "no SDC for mode $mode ($sdc)"
    }
    define_corners $corner
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_db $layout
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef -corner $corner $::env(SPEF)
    set block [ord::get_db_block]

    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    puts [format "%s %s %s design setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name $mode $corner \
        $setup_worst $setup_total $hold_worst $hold_total]
    foreach delay {max min} {
        foreach timing_path [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] 0 4] {
            puts [format "  %s %7.3f %s" $delay [get_property $timing_path slack] \
                [get_full_name [get_property $timing_path endpoint]]]
        }
    }
    foreach {delay check} {max setup min hold} {
        report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} \
            -digits 3 > $build/${name}_${mode}_${corner}_$check.rpt
    }

    # Paths through the window
    # Every output pin of a logic cell that sits inside the window counts.
    if {$window ne ""} {
        lassign [window_box $block] x_low y_low x_high y_high
        set pins {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [string match sg13g2_fill_* [$master getName]] \
                || [string match sg13g2_decap_* [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
                continue
            }
            # dbITerm getName escapes the instance name a second time, which
            # get_pins does not match.
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        if {[llength $pins] == 0} {
            error "no cell output inside the window $::env(WINDOW)"
        }
        # get_pins takes an escaped name alone, not inside a list.
        set through {}
        foreach pin $pins {
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1} {
                error "no pin $pin in the timing graph"
            }
            lappend through $found
        }
        set paths [find_timing_paths -path_delay max -through $through -group_path_count 10 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no constrained path through the window"
        }
        puts [format "%s window setup wns %7.3f over %d output pins" $name \
            [get_property [lindex $paths 0] slack] [llength $pins]]
        foreach timing_path [lrange $paths 0 9] {
            puts [format "  %7.3f %s" [get_property $timing_path slack] \
                [get_full_name [get_property $timing_path endpoint]]]
        }
        report_checks -path_delay max -through $through -fields {slew cap input_pins fanout} -digits 4 \
            > $build/${name}_window_setup.rpt
    }
} else {
    error "unknown STEP $step"
}
