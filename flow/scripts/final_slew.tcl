# Pins over their transition limit on the antenna-repaired layout, listed by
# driver, in a session of its own because extraction drops the router's patches

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

load_corners $build/6_3_slew.odb
set ::clock_tree_built 1
read_stage_sdc
write_corner_spefs $build/6_3_slew

sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]

# Drivers
# Pads are left out, as in the ECO lists.
set drivers {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
        if {[string match u_pad_* $name] || [string match IO_BOND_* $name]} {
            continue
        }
        set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver for the pin over its transition limit: $name"
        }
        lappend drivers [format "%s %s %.4f %.4f" [$driver getName] $name $value $limit]
    } elseif {$line ne "" && $line ne "max slew"
              && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] && ![regexp {^-+$} $line]} {
        error "unparsed line in the max_slew report: $line"
    }
}
set list_file [open $reports/6_3_slew_drivers.txt w]
foreach line $drivers {
    puts $list_file $line
}
puts $list_file "end of list"
close $list_file
