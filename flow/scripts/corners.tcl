# Slow, typical and fast corners for the stages after placement

set corner_libs(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set corner_libs(typ) [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
# The kit ships the SRAMs' fast view at -55 C only.
foreach sram $srams {
    lappend corner_libs(slow) $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    lappend corner_libs(typ) $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The platform's
# wire estimates are scaled the same way, corner by corner, so that repair
# sees the loads that sign-off will.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set capacitance_scale(typ) 1.0

proc scale_corner_rc {corners} {
    global platform capacitance_scale
    set settings [open $platform/setRC.tcl]
    set scaled 0
    foreach line [split [read $settings] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
            foreach corner $corners {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                    -capacitance [expr {$capacitance * $capacitance_scale($corner)}]
            }
            incr scaled
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind resistance capacitance]} {
            foreach corner $corners {
                set_wire_rc $kind -corner $corner -resistance $resistance \
                    -capacitance [expr {$capacitance * $capacitance_scale($corner)}]
            }
            incr scaled
        }
    }
    close $settings
    if {$scaled != 7} {
        error "expected 5 layer and 2 wire settings in setRC.tcl, scaled $scaled"
    }
}

proc load_corners {odb {corners {slow fast}}} {
    global platform corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    source $platform/setRC.tcl
    scale_corner_rc $corners
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Worst slack and total negative slack of one corner, setup (max) or hold (min)
proc corner_slack {corner delay} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $delay]
    set total [sta::total_negative_slack_scene_cmd $scene $delay]
    return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

proc report_corners {stage} {
    global reports
    set summary [open $reports/${stage}_slack.rpt w]
    foreach corner [sta::scenes] {
        foreach delay {max min} {
            lassign [corner_slack $corner $delay] worst total
            set line [format "%-5s %-4s wns %8.3f tns %10.3f" $corner $delay $worst $total]
            puts $line
            puts $summary $line
        }
        report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
            -digits 3 > $reports/${stage}_setup_$corner.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} \
            -digits 3 > $reports/${stage}_hold_$corner.rpt
    }
    close $summary
}

# The tree builder can clone a root mux, and the flow SDC holds only the
# original mux select pins, so every select pin on that net is held here.
proc read_stage_sdc {} {
    read_flow_sdc
    set select_net [get_nets -of_objects [get_pins u_pix_clock_mux.u_mux/S]]
    set_case_analysis 0 [get_pins -of_objects $select_net -filter "direction == input"]
}

# Output paths
# The cells after each output register up to its pad, and the nets from the
# register's output on, are set dont_touch while repair runs with both corners
# loaded. The register itself stays free, because hold repair cannot buffer
# ahead of a dont_touch load and stops with an error. The walk ends at the
# output register, or at a tie cell on a constant bit.
proc hold_output_paths {} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach port [get_ports {out_data[*] out_valid}] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set pin [get_pins [[$iterm getInst] getName]/c2p]
            }
        }
        while {1} {
            set net [get_nets -of_objects $pin]
            lappend nets $net
            set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            set cell_name [get_full_name $cell]
            if {[string match *u_output_if.* $cell_name]} {
                break
            }
            lappend cells $cell
            set pin [get_pins -quiet $cell_name/[expr {[string match *u_scan_out_mux_* $cell_name] ? "A0" : "A"}]]
            if {[llength $pin] == 0} {
                break
            }
        }
    }
    puts "Holding [llength $cells] cells and [llength $nets] nets on the output paths"
    set_dont_touch $cells
    set_dont_touch $nets
    return [list $cells $nets]
}

proc release_output_paths {paths} {
    lassign $paths cells nets
    unset_dont_touch $cells
    unset_dont_touch $nets
}

# Extraction with the kit's nominal rules, written as PREFIX.spef, then a view
# for each loaded corner with its capacitance scaled, as PREFIX_CORNER.spef,
# which is read back for that corner.
proc write_corner_spefs {prefix} {
    global platform capacitance_scale
    define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $prefix.spef
    # adjust_rc scales the extracted values, not the last adjusted ones.
    foreach corner [sta::scenes] {
        adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
