# Floorplan of comal_odc: die, pad ring, macros, keep-out and rows

source flow/scripts/common.tcl

load_stage $build/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die and core
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_low $core_low $core_high $core_high] -site CoreSite

# Tracks on the cells' own grid below TopMetal1, the platform's above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

# Pad ring
# Slots run south to north on the west and east edges, west to east on the others.
# A slot holds a port name, or the kind of a supply pad.
proc bits {port first last} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$port\[$i\]"
    }
    return $names
}

set supplies {VDD VSS IOVDD IOVSS}
set slots(west) [concat [bits pix_data 0 9] $supplies [bits pix_data 10 19]]
set slots(south) [concat [bits pix_data 20 23] pix_de pix_vsync pix_clk rst_n {test_mode[0]} \
    VDD VSS core_clk IOVDD IOVSS {test_mode[1]} scan_en out_clk [bits out_data 0 6]]
set slots(north) [concat [bits out_data 44 36] out_valid out_clk_fwd [bits out_data 35 27] $supplies]
set slots(east) [concat [bits out_data 7 26] $supplies]

set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

proc pad_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm == "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "port $name reaches no pad"
}

proc supply_pad {kind edge} {
    global supply_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] == $supply_master($kind) && [string match *_$edge [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $kind pad on the $edge edge, found [llength $found]"
    }
    return [lindex $found 0]
}

# Pads first join the supply nets, so the ring that abutment forms and the
# bond pads' terminals take those names.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset 140

# The 20 um of filler on each edge go to the gaps beside supply pads, in whole
# microns, because some supply pads break the kit's rules where they abut a pad.
set pad_width 80
set corner_size 180
set filler_per_edge 20
set ring_start [expr {140 + $corner_size}]
set pad_names {}
foreach edge {west south north east} {
    set row IO_[string toupper $edge]
    set names $slots($edge)
    set count [llength $names]
    if {$count != 24} {
        error "$edge edge has $count slots"
    }

    set touching {}
    for {set gap 0} {$gap <= $count} {incr gap} {
        set left [expr {$gap > 0 ? [lindex $names [expr {$gap - 1}]] : ""}]
        set right [expr {$gap < $count ? [lindex $names $gap] : ""}]
        if {$left in $supplies || $right in $supplies} {
            lappend touching $gap
        }
    }
    set share [expr {$filler_per_edge / [llength $touching]}]
    set extra [expr {$filler_per_edge % [llength $touching]}]
    for {set gap 0} {$gap <= $count} {incr gap} {
        set filler($gap) 0
    }
    foreach gap $touching {
        set filler($gap) [expr {$share + ($extra > 0 ? 1 : 0)}]
        incr extra -1
    }

    set position $ring_start
    for {set slot 0} {$slot < $count} {incr slot} {
        set position [expr {$position + $filler($slot)}]
        set name [lindex $names $slot]
        set inst [expr {$name in $supplies ? [supply_pad $name $edge] : [pad_of_port $name]}]
        place_pad -row $row -location $position [$inst getName]
        lappend pad_names [$inst getName]
        set position [expr {$position + $pad_width}]
    }
    set end [expr {$position + $filler($count)}]
    if {$end != $die_size - $ring_start} {
        error "$edge edge ends at $end"
    }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_names
remove_io_rows

# Ties and synthesis buffers
# The scan-out ties are placeholders that scan stitching rewires by name, so they stay as they are.
foreach inst [get_cells u_scan_out_tie_*] {
    set_dont_touch $inst
}
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# ABC leaves about one buffer for every logic cell. They go here, and placement
# buffers again from real wire lengths.
remove_buffers

# Macros, by the region table of the floorplan
# Strips A and B face their pins north (MX) and strip C south (R0). Each
# entry gives the macro's lower left corner in die um. The pin edges lie on
# the strip bounds at 635, 1105 and 1645, the west edges 120 um inside the
# core, and neighbours keep 120 um apart, so two side halos leave an 80 um lane.
set macro_plan {
    *u_gamma_0.u_sram   485     443.66  MX
    *u_state_0.u_sram   845     415.23  MX
    *u_position.u_sram  485     913.66  MX
    *u_state_1.u_sram   1389.48 885.23  MX
    *u_state_2.u_sram   485     1645    R0
    *u_gamma_2.u_sram   1290    1645    R0
    *u_gamma_1.u_sram   1647    1645    R0
}
foreach {pattern x y orientation} $macro_plan {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Keep-out of the analog monitor
create_blockage -region $keepout
lassign [lmap value $keepout {expr {round($value * $dbu)}}] box_low_x box_low_y box_high_x box_high_y
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $box_low_x $box_low_y $box_high_x $box_high_y
    }
}

# Rows
# Cutting the rows makes the macro halos. The side halo goes all round each
# macro, and the band that widens it to the full halo on the pin edge, where
# the buses escape, is cut like the keep-out.
proc cut_rows_in_box {box} {
    set block [ord::get_db_block]
    lassign $box box_low_x box_low_y box_high_x box_high_y
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_low_y || [$bounds yMin] >= $box_high_y
            || [$bounds xMax] <= $box_low_x || [$bounds xMin] >= $box_high_x} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_low [$bounds xMin]
        set row_high [$bounds xMax]
        set row_y [$bounds yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($box_low_x - $row_low) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_low $row_y $orient HORIZONTAL $left_sites $site_width
        }
        set right_start [expr {$row_low + (($box_high_x - $row_low + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {($row_high - $right_start) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
        }
    }
}

cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        cut_rows_in_box [macro_halo_box $inst]
    }
}

# cut_rows leaves the placement blockage alone, so the keep-out loses its rows
# here, and with them the follow-pins.
cut_rows_in_box [list $box_low_x $box_low_y $box_high_x $box_high_y]

# The strip B channel keeps routing room between the halos, as the placer
# would otherwise fill it and crowd the mouths of both pin rows.
set position_ram [find_macro *u_position.u_sram]
set state_ram [find_macro *u_state_1.u_sram]
set channel_left [expr {[lindex [macro_halo_box $position_ram] 2] / double($dbu)}]
set channel_right [expr {[lindex [macro_halo_box $state_ram] 0] / double($dbu)}]
set channel_low [expr {[[$state_ram getBBox] yMin] / double($dbu)}]
set channel_high [expr {[[$state_ram getBBox] yMax] / double($dbu)}]
if {$channel_right > $channel_left} {
    create_blockage -soft -region [list $channel_left $channel_low $channel_right $channel_high]
}

source flow/scripts/scan_replace.tcl

report_design_area
write_db $build/2_floorplan.odb
