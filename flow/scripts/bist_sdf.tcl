# Routed delays of the final comal_odc in mode bist at one corner, as an SDF for the gate-level BIST

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set corner $::env(CORNER)
set final $::env(FINAL)
set sdf $::env(SDF)

load_corners $final.odb $corner
set ::clock_tree_built 1
read_sdc flow/sdc/comal_odc_bist.sdc
read_spef ${final}_$corner.spef
write_sdf -divider . -digits 4 -no_timestamp $sdf.full

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        dict set srams [$inst getName] {}
    }
}

# Timing checks
# write_sdf has no option to leave them out, and Icarus warns on every
# TIMINGCHECK block, so each block is dropped here up to its closing line.
set input [open $sdf.full]
set output [open $sdf w]
set cells 0
set paths 0
set interconnects 0
set checks 0
set depth 0
set skipping 0
set instance ""
while {[gets $input line] >= 0} {
    if {$skipping} {
        if {$line eq "  )"} {
            set skipping 0
        }
        continue
    }
    if {$line eq "  (TIMINGCHECK"} {
        set skipping 1
        incr checks
        continue
    }
    if {[regexp {^  \(INSTANCE ?(.*)\)$} $line -> instance]} {
        set instance [string map {\\ {}} $instance]
        incr cells
    } elseif {[regexp {^ *\(INTERCONNECT } $line]} {
        incr interconnects
    } elseif {[regexp {^ *\(IOPATH (\S+) (\S+) } $line -> from to]} {
        incr paths
        if {[dict exists $srams $instance]} {
            dict lappend srams $instance "$from $to"
        }
    }
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    puts $output $line
}
close $input
close $output
file delete $sdf.full
if {$skipping || $depth != 0} {
    error "$sdf is cut short after the timing checks were dropped"
}
if {$checks == 0 || $interconnects == 0 || [dict size $srams] == 0} {
    error "$sdf has $checks timing check blocks, $interconnects interconnects and [dict size $srams] SRAMs"
}

# SRAM clock-to-output arcs
# Every data output bit of every macro must be timed from its own port's clock.
foreach {name arcs} [dict get $srams] {
    set outputs 0
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
        if {[regexp {^([AB])_DOUT\[\d+\]$} [$mterm getName] -> port]} {
            incr outputs
            if {[lsearch -exact $arcs "${port}_CLK [$mterm getName]"] < 0} {
                error "$sdf has no IOPATH ${port}_CLK [$mterm getName] in $name"
            }
        }
    }
    if {$outputs == 0} {
        error "$name has no data output"
    }
}

puts "bist sdf: $corner corner, $cells cells, $paths IOPATH, $interconnects INTERCONNECT,\
    $checks TIMINGCHECK blocks dropped, [dict size $srams] SRAMs timed from clock to every DOUT bit"
