# comal_odc, scan shift (test_mode 01)

# Clocks
# The root muxes put core_clk on all three trees.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_generated_clock -name out_clk_fwd -source [get_ports core_clk] -divide_by 1 [get_ports out_clk_fwd]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode is a static strap, and 01 selects core_clk at both root muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports {test_mode[1]}]
# This mode times the shift. Capture with every tree on core_clk is timed in the bist mode, at a shorter period.
set_case_analysis 1 [get_ports scan_en]

# Board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports, the low bytes of both buses
set scan_in_names {}
set scan_out_names {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend scan_in_names "pix_data\[$bit\]"
    lappend scan_out_names "out_data\[$bit\]"
}
set scan_inputs [get_ports $scan_in_names]
set scan_outputs [get_ports $scan_out_names]

# The tester's scan clock is core_clk at its pad, and the scan-in budget counts from that edge.
set_input_delay -clock core_clk -max 6.0 $scan_inputs
set_input_delay -clock core_clk -min 1.0 $scan_inputs
set_output_delay -clock out_clk_fwd -max 4.5 $scan_outputs
set_output_delay -clock out_clk_fwd -min -1.0 $scan_outputs

# Other data ports
set other_in_names {pix_de pix_vsync}
for {set bit 8} {$bit < 24} {incr bit} {
    lappend other_in_names "pix_data\[$bit\]"
}
set other_out_names {out_valid}
for {set bit 8} {$bit < 45} {incr bit} {
    lappend other_out_names "out_data\[$bit\]"
}
set other_inputs [get_ports $other_in_names]
set other_outputs [get_ports $other_out_names]
# The tester holds the other inputs while it shifts, so they are asynchronous
# here and only bounded by the core period.
set_max_delay 8.333 -ignore_clock_latency -from $other_inputs
set_false_path -hold -from $other_inputs
# The other outputs switch with the chains' flops and keep the bus budget
# against the forwarded clock. The chains end on the falling-edge beat
# registers, so the scan outputs and the rest of the bus share the functional
# window.
set_output_delay -clock out_clk_fwd -max 4.5 $other_outputs
set_output_delay -clock out_clk_fwd -min -1.0 $other_outputs

# Reset
# rst_n is asynchronous and here clears every flop directly, so bound it by the core period and drop hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
