# Paths, libraries and settings shared by the physical stages; run from the repository root

set build build/comal_odc
if {[info exists ::env(COMAL_BUILD)]} {
    set build $::env(COMAL_BUILD)
}
set reports $build/reports
file mkdir $reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Floorplan targets
set die_size 2580
set core_low 365
set core_high 2215
set keepout {1915 1915 2215 2215}
set macro_halo 40
set macro_side_halo 20
set channel_min 100

# Signal routing may use every layer up to TopMetal2, the specification's top layer.
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# Halo of a macro in database units, as {x_low y_low x_high y_high}: the full
# halo on the edge that holds its signal pins, the side halo on the others.
proc macro_halo_box {inst} {
    global macro_halo macro_side_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
    }
    set side [expr {round($macro_side_halo * $dbu)}]
    set full [expr {round($macro_halo * $dbu)}]
    set low $side
    set high $side
    if {$pin_count > 0 && $pin_y / $pin_count > ([$box yMin] + [$box yMax]) / 2.0} {
        set high $full
    } else {
        set low $full
    }
    return [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $low}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $high}]]
}

proc read_slow_corner {} {
    global kit platform srams
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    }
}

# The stages time functional mode with scan_en free, so shift paths are seen too.
proc read_flow_sdc {} {
    set ::scan_en_free 1
    read_sdc flow/sdc/comal_odc_func.sdc
}

proc load_stage {odb} {
    global platform
    read_slow_corner
    read_db $odb
    read_flow_sdc
    source $platform/setRC.tcl
}

proc set_routing {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Instance of a block master whose name matches the pattern, exactly one
# Global-route capacity
# Metal2 carries most pin access and is kept light, which halves the detailed
# routing time here.
proc set_route_adjustments {} {
    global max_routing_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Buffer chains left by setup repair
# repair_timing can string many single-fanout rebuffer cells on a side path
# and then fail on that path. Every rebuffer cell that drives or is driven by
# another one alone is taken out again. remove_buffers strips every buffer in
# the design when it is given no names, so it only runs with a list.
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set sinks {}
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend sinks [$sink getInst]
                }
            }
            if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
                dict set chained [$inst getName] 1
                dict set chained [[lindex $sinks 0] getName] 1
            }
        }
    }
    set names [dict keys $chained]
    puts "Removing [llength $names] chained rebuffer cells"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}
