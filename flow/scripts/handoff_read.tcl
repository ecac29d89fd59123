# Hand-off views of comal_odc read back by the tools that consume them, one READ a session from HANDOFF

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set read $::env(READ)
set handoff $::env(HANDOFF)

# A warning while a view is read fails the session as an error does. Only
# the pad ring's physical cells may lack a timing model.
proc read_cleanly {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set physical {ORD-2011\] LEF master (bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+) has no liberty cell}
    foreach line [split $output "\n"] {
        if {[regexp {\[(WARNING|ERROR)} $line] && ![regexp $physical $line]} {
            error "read back: $line"
        }
    }
}

proc read_cell_lefs {} {
    global kit platform srams
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

if {$read eq "views"} {
    # Pinout
    set pinout [open $handoff/comal_odc_pinout.csv]
    set header [gets $pinout]
    if {$header ne "edge,slot,x_um,y_um,pad_cell,port,direction,func,scan,bist"} {
        error "comal_odc_pinout.csv starts with $header"
    }
    set pads {}
    while {[gets $pinout line] >= 0} {
        lassign [split $line ,] edge slot x y cell port
        lappend pads [list $port $x $y]
    }
    close $pinout
    if {[llength $pads] != 96} {
        error "comal_odc_pinout.csv lists [llength $pads] pads"
    }
    set ports [lsort -unique [lmap pad $pads {lindex $pad 0}]]

    # Abstract, with a pin on the bond pad of every pinout row
    read_cleanly {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $handoff/comal_odc.lef
    }
    set master [[ord::get_db] findMaster comal_odc]
    if {$master eq "NULL"} {
        error "comal_odc.lef holds no macro comal_odc"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[$master getWidth] != $die_size * $dbu || [$master getHeight] != $die_size * $dbu} {
        error "comal_odc.lef is [expr {[$master getWidth] / $dbu}] by [expr {[$master getHeight] / $dbu}] um"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne $ports} {
        error "comal_odc.lef has [llength $pins] pins, the pinout [llength $ports] ports"
    }
    foreach pad $pads {
        lassign $pad port x y
        set centres {}
        foreach mpin [[$master findMTerm $port] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend centres [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
        if {"$x,$y" ni $centres} {
            error "pin $port of comal_odc.lef has no shape on its bond pad at $x, $y um"
        }
    }
    set obstructions [llength [$master getObstructions]]
    if {$obstructions == 0} {
        error "comal_odc.lef has no obstructions"
    }
    puts "comal_odc.lef: [llength $pins] pins on 96 bond pads, $obstructions obstructions"

    # Netlist with supplies
    # It is linked against the cell LEFs alone, as LVS sees it, so that every
    # supply pin is found. No cell has a timing model here.
    suppress_message ORD 2011
    read_cleanly {
        read_cell_lefs
        read_verilog $handoff/comal_odc_pg.v
        link_design comal_odc
    }
    set block [ord::get_db_block]
    set netlist_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    if {$netlist_ports ne $ports} {
        error "comal_odc_pg.v has [llength $netlist_ports] ports, the pinout [llength $ports]"
    }
    puts "comal_odc_pg.v: [llength [$block getInsts]] instances, [llength $netlist_ports] ports"

    # Timing models
    set signal_count [expr {[llength $ports] - 4}]
    foreach corner {slow typ fast} {
        read_cleanly {
            read_liberty $handoff/comal_odc_$corner.lib
        }
        set model_pins [get_lib_pins -quiet comal_odc_$corner/comal_odc/*]
        if {[llength $model_pins] < $signal_count} {
            error "comal_odc_$corner.lib has [llength $model_pins] pins on comal_odc, $signal_count ports wanted"
        }
        puts "comal_odc_$corner.lib: cell comal_odc with [llength $model_pins] pins"
    }
} elseif {[regexp {^(slow|typ|fast)_(func|scan|bist)$} $read -> corner mode]} {
    # One corner and one mode alone in the session, as at sign-off
    define_corners $corner
    read_cleanly {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
        read_lef $platform/lef/sg13g2_tech.lef
        read_cell_lefs
    }
    read_cleanly {
        read_verilog $handoff/comal_odc.v
        link_design comal_odc
    }
    read_cleanly {
        read_spef $handoff/comal_odc_$corner.spef
    }

    # write_sdc ends every file with its design rules section, so a file cut
    # short between two commands is caught here.
    set constraints [open $handoff/comal_odc_$mode.sdc]
    set text [read $constraints]
    close $constraints
    if {![regexp {\n# Design Rules\n} $text]} {
        error "comal_odc_$mode.sdc ends before its design rules section"
    }
    read_cleanly {
        read_sdc $handoff/comal_odc_$mode.sdc
    }

    # Parasitics
    # A driver may lack parasitics only where its net reaches no cell input
    # but a pad's own pin: spare outputs, clock tree dummy loads, ports to pads.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set unannotated 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
            set section [expr {$partial eq "" ? "whole" : "partial"}]
            if {$partial ne "" && $count > 0} {
                error "comal_odc_$corner.spef leaves $count drivers partly without parasitics"
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "whole" || $name eq ""} {
            continue
        }
        incr unannotated
        # get_nets gives NULL for an open pin, and NULL as an object list
        # stands for every net.
        if {[string first / $name] >= 0} {
            set net [[sta::find_pin $name] net]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq "NULL" || [llength $net] == 0} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match */pad [get_full_name $load]]} {
                error "comal_odc_$corner.spef has no parasitics for the net of $name"
            }
        }
    }
    puts "comal_odc_$corner.spef: $unannotated drivers without parasitics, none with a load"

    report_checks -path_delay min_max -fields {slew cap} -digits 3
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    puts [format "read back %-4s %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner $mode \
        $setup_worst $setup_total $hold_worst $hold_total]
} else {
    error "unknown READ $read"
}
