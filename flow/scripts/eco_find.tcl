# Misses of a routed comal_odc database (STAGE) in one mode (MODE) at one
# corner (CORNER is slow, typ or fast), written as a list for the ECO stage

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_corners $build/$stage.odb $corner
set ::clock_tree_built 1
read_sdc flow/sdc/comal_odc_$mode.sdc
# The typical corner reads the nominal extraction.
if {$corner eq "typ"} {
    read_spef $build/$stage.spef
} else {
    read_spef $build/${stage}_$corner.spef
}
set block [ord::get_db_block]
set misses [open $reports/${stage}_misses_${mode}_$corner.txt w]

# Hold
# An endpoint within 20 ps of a hold miss is listed with its slack. Output
# ports are left out, because the bus takes no delay cell and its window is
# set by the out_clk_fwd leaf delay after the trees. They are printed here for
# the record.
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.02] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        puts [format "output hold %s %.4f, not mended" $name [get_property $end slack]]
        continue
    }
    puts $misses [format "hold %s %.4f" $name [get_property $end slack]]
}

# Setup
# Endpoints under the sign-off target of +0.40 ns, with a little margin, are
# listed for the ECO stage's sizing.
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.42] {
    puts $misses [format "setup %s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}

# Load and slew
# A pin over its capacitance or transition limit, listed by the driver of its
# net. Pads are left out, because their limits lie below any board load and
# sign-off sets their own.
foreach {kind check heading} {load max_capacitance Cap slew max_slew Slew} {
    sta::redirect_string_begin
    report_check_types -$check -violators -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
            if {[string match u_pad_* $name] || [string match IO_BOND_* $name]} {
                continue
            }
            set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                set name [$driver getName]
            }
            puts $misses [format "%s %s %.4f" $kind $name $slack]
        } elseif {$line ne "" && $line ne [string map {_ " "} $check]
                  && ![regexp "^Pin\\s+Limit\\s+$heading\\s+Slack\$" $line] && ![regexp {^-+$} $line]} {
            error "unparsed line in the $check report: $line"
        }
    }
}

# Clock pin slew
# The same pins and limit as at global route, read at the typical corner.
if {$corner eq "typ"} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [regexp {^(clkbuf|clkload)} [$inst getName]] || [[$inst getMaster] isPad]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > 0.130} {
                puts $misses [format "clock_slew %s %.4f" [$iterm getName] $slew]
            }
        }
    }
}
# Clock net slew
# The same walk's buffer and inverter inputs, which the class above leaves
# out: in run 18 five of them, each at the end of a long branch wire across an
# SRAM band, were over the clock-network slew limits (0.225 ns slow, 0.184 ns
# typical). Each one over 130 ps at the typical corner is listed.
if {$corner eq "typ"} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(clkbuf|clkload)} [$inst getName]]
                || [$inst getName] eq "clkbuf_out_clk_fwd"} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > 0.130} {
                puts $misses [format "clock_net %s %.4f" [$iterm getName] $slew]
            }
        }
    }
}
close $misses
puts "ECO list for $mode at $corner:"
puts [read [open $reports/${stage}_misses_${mode}_$corner.txt]]
