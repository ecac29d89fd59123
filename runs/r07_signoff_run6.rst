Run 7: first whole sign-off run, on the routed database of run 6
=================================================================

``signoff run signoff/comal_odc.toml -D build=build/comal_odc_run6`` read the
synthesised netlist, the routed database and the GDS of run 6 (commit
13d540c's scripts, scan chains in, no seal ring, no metal fill, no spares). It
was started from the first commit of this pass, before any of the fixes below.
Every check ran. The figures and misses drove the fixes of run 8.

What passed outright: lock, design, bench, coverage, size, mutants,
constrained, exceptions. These failed only because their pending row no longer
had anything under it: structure, placement, parasitics, corners, grid, macros,
equiv, gatesim, power, routing, ir, rtl, lvs. LVS compared every pin and port
of the GDS with the database (22 items), the SRAMs and pads as black boxes.

From the log::

   OPEN  slack  45 of 57 items passed
     fail setup/func/slow_1p08V_125C: -1.5324 ns ... u_core.u_lane_2.difference_line[78]
          to u_core.u_lane_2.g_candidate[2].u_candidate.low_c9[22]; 49 of 11905 endpoints miss
     fail output_setup/func/slow_1p08V_125C: -0.13872 ns ... out_data[0]; 8 of 44 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.024832 ns ... u_core.u_lane_0.column_line[26]/SCD
     fail output_setup/scan/slow_1p08V_125C: -0.76328 ns ... out_data[9]; 36 of 44 endpoints miss
     fail hold/scan/slow_1p08V_125C: -0.22682 ns, u_output_fifo.write_gray[0]
          to u_output_fifo.u_write_pointer_sync.stage1[0]
     fail output_setup/bist/slow_1p08V_125C: -0.86118 ns ... 44 of 44 endpoints miss
     fail hold/bist/fast_1p32V_m40C: -0.14613 ns, u_core.u_mbist.fail[0] to u_output_if.out_data_q[2]
   FAIL  sdc  32 of 34 items passed
     fail input_delay/func: pix_data[0] ... [2.674, 7.674] ns against the pin edge at slow_1p08V_125C
   OPEN  electrical  22 of 28 items passed
     fail slew/func/slow_1p08V_125C: 59 pins over; worst u_core.u_lane_0.settle_c11[6]/D 2.806 ns
     fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_state_1.u_sram/B_BIST_ADDR[4] 0.4909 ns (at most 0.476)
   OPEN  clocks  12 of 15 items passed
     fail slew/func/typ_1p20V_25C: 220.04 ps (at most 150), u_core.u_coeff.gain_high_c7[46]/CLK
   OPEN  antenna  2 nets break an antenna rule
   OPEN  crossings  1132 crossings with no [[crossing]] entry
   OPEN  drc  3 of 16 items passed, 5090 s; 94 markers, every one a density rule
     (AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h)
   ir     VDD 1.04%, VSS 0.68% static drop at the workload's power (limit 1.6%)
   power  162.8 mW on the workload, 89.7 mW of it in the output pads

Diagnosis and fixes
-------------------

Setup. Sign-off extracts with the kit's nominal rules and takes 1.12 times the
capacitance at the slow corner. The flow's own extraction was nominal, so it
read the lane 2 path 0.58 ns better than sign-off. The flow now scales its
wire estimates and its extracted corner views the same way
(``corners.tcl``, ``final.tcl``). The path itself had weak gates driving long
wires, because no repair ran after global routing.

Run 7 also tried repair after global routing on run 6's clock tree database
(``route.tcl``, both corners in one session), and was stopped in detailed
routing once its result was read. Repair took the core's worst setup at global
route from -0.970 to -0.863 ns, 376 buffers and 470 resizes later. Every
remaining core miss was one of the 16 bits of ``rate_c4`` (-0.22 to -0.86 ns),
the band's multiplier select and the rate product in one stage, and the worst
of them ran through a string of 20 single-fanout ``rebuffer`` cells (2.4 ns)
that repair had left. Such chains numbered 25 after placement, 31 after the
tree and 74 after that repair. The fixes were to register the band's
multiplier at C3 (RTL), and to take out every chained ``rebuffer`` cell after
each setup repair (``remove_buffer_chains``).

The same session showed the forwarded clock's mixed latencies as it was
warned: ``out_data[0]`` read -4.026 ns there against -0.096 ns alone at the slow
corner, and repair spent most of its passes on it. The output paths are now set
dont_touch while repair runs with both corners loaded.

Output window. The output delay chains were sized by whole cells from the
fast corner alone, and overshot the hold target by up to 0.2 ns, which costs
about 2.2 times as much at the slow corner. ``output_hold.tcl`` now finishes
each chain with the shortest cell that covers the rest, and checks it again.
At the clock tree stage of run 6's database this moved the worst south-east
output from -0.175 to +0.048 ns setup at the slow corner, with the fast hold at
+0.12 ns or more.

Test modes. In scan and bist all trees run on ``core_clk``, so crossings get
hold checks between trees, and the outputs were bounded by a core-period
maximum delay that the functional hold chains exceed. ``test_hold.tcl`` repairs
hold in bist and then scan mode after the tree, with the output paths held. The
scan and bist SDC now time every output against the forwarded clock, and the
bist budget is a 2.0 ns receive setup (the tester reads levels after done).

Port budgets. At pads sign-off counts input budgets from the clock's pin edge,
which is also what the pixel bus's forwarded clock means. The pixel and
scan-in inputs now use ``-clock`` with no reference pin.

Crossings. The run wrote the crossing drafts. The configuration now lists the
Gray pointers and ready flags as synchronizers, the FIFO words as qualified,
``rst_n`` as reset, and the unused pixel bus in bist as other. On run 6,
``--only crossings`` then passed (8 of 9, the ninth being the stale pending row).

Slew. Post-route repair with a 20% slew margin covers both the slow-corner
misses and the SRAM inputs, whose limit is 20% lower at the typical corner,
which the flow does not load.

DRC. Without metal fill every layer is under its density minimum, and
nothing else was found. The GDS stage now adds a seal ring and tiled fill.

Not done here: the clock slew at the typical corner (2 pins) and the two
antenna nets, which the record of run 8 follows up.
