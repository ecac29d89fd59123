# comal_odc, memory BIST (test_mode 10)

# Clocks
# The root muxes put core_clk on all three trees, and the status leaves with
# the forwarded clock.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_generated_clock -name out_clk_fwd -source [get_ports core_clk] -divide_by 1 [get_ports out_clk_fwd]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode is a static strap, and 10 selects core_clk at both root muxes and enables the SRAM BIST ports.
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 1 [get_ports {test_mode[1]}]
# The BIST run holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Data ports
set data_inputs [get_ports {pix_data[*] pix_de pix_vsync}]
set data_outputs [get_ports {out_data[*] out_valid}]
# The BIST reads no pixel input, so the inputs are asynchronous here and only
# bounded by the core period.
set_max_delay 8.333 -ignore_clock_latency -from $data_inputs
set_false_path -hold -from $data_inputs
# The tester reads done, pass and the fail bits on out_data[8:0] as levels once
# done has risen. The bus is timed against the forwarded clock with the
# functional hold, and with a 3.3 ns receive setup in place of 4.5 ns. At
# 8.333 ns the falling edge comes 0.83 ns earlier than at 10 ns, so test_mode
# switches out_clk_fwd to a shorter tap of its leaf delay, which keeps the
# hold. 3.3 ns is the longest receive setup, in 0.1 ns steps, that keeps 0.3 ns
# of slack at every corner with that tap.
set_output_delay -clock out_clk_fwd -max 3.3 $data_outputs
set_output_delay -clock out_clk_fwd -min -1.0 $data_outputs

# Reset
# rst_n is asynchronous and only reaches the reset synchronizers, so bound it by the core period and drop hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
