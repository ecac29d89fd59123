# Hand-off views of the routed comal_odc, one view a session
# (VIEW is abstract, sdc_<mode> or lib_<corner>; HANDOFF names the folder)

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set view $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff
set ::clock_tree_built 1

# A Liberty view is written with one corner loaded, since with several the
# forwarded clock's latency mixes them.
set corner slow
regexp {^lib_(slow|fast)$} $view -> corner
load_corners $build/6_final.odb $corner

switch -regexp -matchvar match -- $view {
    {^abstract$} {
        write_abstract_lef -bloat_occupied_layers $handoff/comal_odc.lef
        write_verilog $handoff/comal_odc.v
        write_verilog -include_pwr_gnd $handoff/comal_odc_pg.v

        # Pinout and spare-cell map, in um from the die's lower left corner
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set pinout [open $handoff/comal_odc_pinout.csv w]
        puts $pinout "port,direction,x_um,y_um"
        # Supplies have a pad on every edge and are listed in the specification.
        foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$bterm getBBox]
            puts $pinout [format "%s,%s,%.1f,%.1f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        close $pinout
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
        # The mode's constraints with every port budget resolved against this
        # layout's clock arrivals, so the file needs no sourced procedures.
        read_sdc flow/sdc/comal_odc_[lindex $match 1].sdc
        write_sdc -no_timestamp -digits 4 $handoff/comal_odc_[lindex $match 1].sdc
    }
    {^lib_(slow|fast)$} {
        read_sdc flow/sdc/comal_odc_func.sdc
        read_spef $build/6_final.spef
        write_timing_model -scene $corner -library_name comal_odc_$corner -cell_name comal_odc \
            $handoff/comal_odc_$corner.lib
    }
    default {
        error "unknown view $view"
    }
}
