include = "signoff/comal_odc.limits.toml"
design = "design.json"
patience = 4

# The build folder can be another run's: signoff run ... -D build=build/NAME
[vars]
build = "build/comal_odc"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/comal_odc_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sdc/comal_odc_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/comal_odc_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"

[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk_fwd/pad"]
reason = "the output pads drive the 10 pF board load, which their Liberty tables cover and their max_capacitance does not"

# Scan shift: chain inputs and outputs share the functional pads and keep their budgets
[[timing.port]]
name = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]", "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]"]
modes = ["scan"]
input_ns = [1.0, 6.0]

# Every output keeps the bus budget against the forwarded clock while the chains shift.
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["scan"]
output_ns = [-1.0, 4.5]

# BIST status: the tester reads levels after done, with a 3.3 ns receive setup.
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["bist"]
output_ns = [-1.0, 3.3]

[[inserted]]
hold = { scan_en = 0, "u_scan_out_mux_*/S" = 0 }
ports = ["scan_en", "pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]", "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]"]
stage = "layout"
reason = "the floorplan stage swaps every flop but the synchronizer first stages for a scan flop, and placement stitches eight chains from pix_data[7:0] to the scan-out muxes of out_data[7:0]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Clock-domain crossings
# Synthesis merges each binary pointer's top bit with the equal top bit of its
# Gray copy, so that register carries the Gray MSB across.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.read_binary[4]", "u_output_fifo.write_binary[4]", "u_core.ready", "u_output_if.out_ready_q"]
modes = ["func"]
reason = "Gray pointers of both FIFOs and the two ready flags, each into a two-flop synchronizer of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.memory", "u_output_fifo.memory"]
modes = ["func"]
reason = "FIFO words, read only behind the synchronized write pointer of the same FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "each domain's reset synchronizer asserts at once and releases after two edges of its own clock"

[[crossing]]
scheme = "other"
from = ["pix_data", "pix_de", "pix_vsync"]
modes = ["bist"]
reason = "in bist mode the pixel bus is unused: its capture registers run on core_clk and the BIST reads no pixel input"

# The beat registers take the falling edge through an inverter each, half a
# cycle from the other port registers, so that the bus leaves half a cycle
# ahead of the out_clk_fwd edge that captures it.
[[timing.offset]]
name = ["u_output_if.out_data_q*", "u_output_if.out_valid_q*"]
reason = "the output bus is launched on the falling edge of out_clk, half a cycle ahead of the capture edge of out_clk_fwd; the leaf delay on out_clk_fwd sets its window"

# Faults that an own test must catch
[[fault]]
name = "mbist_gamma_1_compare"
patch = "tests/faults/mbist_gamma_1_compare.patch"
command = "make bist-rtl"
says = "bist netlist: FAIL"

[[fault]]
name = "lane_busy_c12"
patch = "tests/faults/lane_busy_c12.patch"
command = "make sparse"
says = "sparse: FAIL"

# One-pixel lines and single state fills, each token alone in a lane
[[extra_bench]]
top = "comal_odc_sparse_tb"
files = ["tests/sparse/sparse_tb.sv"]
plusargs = ["+test=sparse"]
timescale = "1ns/1ps"
