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
    }
    {^sdc_(func|scan|bist)$} {
        # The mode's constraints with every port budget resolved against this
        # layout's clock arrivals, so the file stands without our helpers.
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
