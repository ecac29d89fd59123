# Hand-off views of the routed comal_odc, one VIEW a session into HANDOFF

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set view $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff
set ::clock_tree_built 1

# A Liberty view is written with its own corner alone loaded, because with
# several corners the forwarded clock's latency mixes them.
set corner slow
regexp {^lib_(slow|typ|fast)$} $view -> corner
load_corners $build/6_final.odb $corner

switch -regexp -matchvar match -- $view {
    {^abstract$} {
        write_abstract_lef -bloat_occupied_layers $handoff/comal_odc.lef
        write_verilog $handoff/comal_odc.v
        write_verilog -include_pwr_gnd $handoff/comal_odc_pg.v

        # Spare cells, lower left corner in um from the die origin
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set spares [open $handoff/comal_odc_spares.csv w]
        puts $spares "instance,cell,x_um,y_um"
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                lassign [$inst getLocation] x y
                puts $spares [format "%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        close $spares
    }
    {^sdc_(func|scan|bist)$} {
        set mode [lindex $match 1]
        read_sdc flow/sdc/comal_odc_$mode.sdc
        write_sdc -no_timestamp -digits 4 $handoff/comal_odc_$mode.sdc

        set written [open $handoff/comal_odc_$mode.sdc]
        set text [read $written]
        close $written
        if {![regexp {\nset_propagated_clock } $text]} {
            error "comal_odc_$mode.sdc has no propagated clock"
        }
    }
    {^lib_(slow|typ|fast)$} {
        set spef(slow) $build/6_final_slow.spef
        set spef(typ) $build/6_final.spef
        set spef(fast) $build/6_final_fast.spef

        # The model must not carry a board driver into the timing of its inputs.
        set constraints [open flow/sdc/comal_odc_func.sdc]
        set text [read $constraints]
        close $constraints
        if {[regexp -line {^\s*set_driving_cell} $text]} {
            error "comal_odc_func.sdc sets a driving cell"
        }
        read_sdc flow/sdc/comal_odc_func.sdc
        # The forwarded clock stays a plain output of out_clk. As a generated
        # clock on its own port it gives the model an arc from out_clk_fwd to
        # itself, which readers drop.
        delete_generated_clock [get_clocks out_clk_fwd]
        read_spef $spef($corner)
        write_timing_model -scene $corner -library_name comal_odc_$corner -cell_name comal_odc \
            $handoff/comal_odc_$corner.lib
    }
    default {
        error "unknown view $view"
    }
}
