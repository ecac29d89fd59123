# comal_odc, functional mode (test_mode 00)

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name pix_clk -period 13.468 [get_ports pix_clk]
create_clock -name out_clk -period 10.0 [get_ports out_clk]

# out_clk leaves again through its own pad, beside the data it launched.
create_generated_clock -name out_clk_fwd -source [get_ports out_clk] -divide_by 1 [get_ports out_clk_fwd]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# The flow sets ::scan_en_free to time shift paths beside functional ones. It
# then holds only the root mux selects, so that the static test nets still see
# electrical repair, which the resizer skips on constant nets.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set scan_en_free 1
    # The root muxes pass the functional clocks.
    set_case_analysis 0 [get_pins u_*_clock_mux.u_mux/S]
} else {
    set scan_en_free 0
    # test_mode is a static strap, and 00 selects the functional clocks at both root muxes.
    set_case_analysis 0 [get_ports {test_mode[0]}]
    set_case_analysis 0 [get_ports {test_mode[1]}]
    # Functional operation holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# Board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pixel input
# pix_clk is forwarded with the bus, so the budget counts from the edge at its pad.
set pixel_inputs [get_ports {pix_data[*] pix_de pix_vsync}]
set_input_delay -clock pix_clk -max 6.0 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs

if {$scan_en_free} {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside 1.0 [get_ports scan_en]
}

# Output bus
# The beat registers launch on the falling edge of out_clk, and the receiver
# captures on the next rising edge of out_clk_fwd, whose pad leaf is delayed
# to centre the bus in this window.
set output_bus [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk_fwd -max 4.5 $output_bus
set_output_delay -clock out_clk_fwd -min -1.0 $output_bus

# Reset
# rst_n is asynchronous and only reaches the reset synchronizers, so bound it by the core period and drop hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings
# Only Gray pointers, FIFO words held behind them and synchronized status bits cross
# between clocks. Each crossing is bounded by the core period, and hold is dropped.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]
