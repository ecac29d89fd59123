Run 20: first layout of the reset-scope change
===============================================

Run 20 is ``make signoff`` in a fresh clone of commit 01dc9e4 at
``/work/rel12``, with ``build/`` linked to an empty folder. Against release
1.1 (b4446fa, run 19) the RTL leaves the address, data and mask registers of
the gamma and position SRAMs out of the reset, and ``make signoff`` gains the
reset-write run. The run failed on the clock-network slew at the output reset
synchronizer, and it decided the ECO stage change of commit 379853d.

Synthesis and placement
-----------------------

The synthesised netlist has 5943 flops, 16 more than release 1.1 (5927 in a
synthesis of b4446fa on the same machine), and 401 fewer cells (109,379
against 109,780 in the synthesis log). The 16 flops are
``u_core.fill_voltage_c1``: with a reset it had been merged with
``u_core.gamma_data_c1``, which loads the same configuration data, and without
one the two are no longer the same register. The scan chains hold 739 or 740
flops and 3 lockup latches each::

   Scan chain 0: 740 flops, 3 lockup latches
   Scan chain 7: 739 flops, 3 lockup latches

The clock-tree stage chose a shorter ``out_clk_fwd`` leaf than run 19 (five
``sg13g2_dlygate4sd3_1``, three ``sg13g2_dlygate4sd2_1``, one
``sg13g2_dlygate4sd1_1``; worst func slack +0.423 ns expected with the
allowances) and the same bist tap (3.4 ns receive setup).

ECO stage
---------

The first round listed 2 clock pins over 130 ps at the typical corner, the
inputs of the two clock-slew buffers that global route had placed beside the
output reset synchronizer's flops::

   ECO list: 2 clock_slew
   ECO list: 11 clock_net
   clock pin clkslew_120672/A: 140 ps at the typical corner, buffered
   clock pin clkslew_520676/A: 139 ps at the typical corner, buffered

Both inputs hang on one net of the ``out_clk`` tree, driven by the
``sg13g2_buf_16`` leaf ``clkbuf_4_6_1_out_clk_fwd_c2p`` at (2086, 1147) um,
while the synchronizer sits at (1390, 841) um, about 1 mm of wire away. The
class put a ``sg13g2_buf_4`` beside that driver for each pin, which drove the
same wire with less strength. The second round read the pins at 194 and
150 ps and added another ``sg13g2_buf_4`` each. An extraction of the second
round's database read them at 213 and 201 ps, over the 150 ps typical limit::

   clock_slew clkslew_520676/A 0.2132
   clock_slew clkslew_120672/A 0.2008

Sign-off
--------

The sign-off command found one miss, a bist recovery check at the slow corner
on two beat registers launched by the synchronizer's second flop::

   FAIL  slack        59 of 60 items passed, 146 s
   bist slow: recovery -0.009 ns at u_output_if.out_data_q[27]$_DFFE_PN0N_/RESET_B
              from u_out_reset_sync.u_sync.stage2$_DFF_PN0_/Q

The path runs from a rising edge to the falling-edge beat register, half of
the 8.333 ns bist cycle, and the slow clock edge at the synchronizer ate its
margin. The ECO stage's own reading of the same path had been +0.147 ns after
the first round. Worst slacks of run 20 at sign-off, slow / typical / fast, in
ns: func setup +0.591 / +2.743 / +3.775, hold +0.143 / +0.085 / +0.023; bist
setup -0.009 / +1.802 / +2.358; output window in func at least +0.364 ns.
Every other check passed, DRC and LVS among them::

   PASS  lvs          22 of 22 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 3694 s
   SIGNOFF FAIL comal_odc (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Our own checks in the same ``make signoff`` failed on the same two places::

   clock slew slow func: FAIL, 9843 pins from 3 pads, worst 0.306 ns at clkslew_120672/A, limit 0.185 ns, 7 over, 0 register clock pins off the walk
   clock slew typ func: FAIL, 9843 pins from 3 pads, worst 0.196 ns at clkslew_120672/A, limit 0.150 ns, 6 over, 0 register clock pins off the walk
   fill timing: FAIL, slow-corner setup below 0.000 ns in bist

The floorplan check, the scan shift (8 chains of 739 to 740 flops, 44 on the
falling edge), the four-state and reset-write runs, spares, decap (10.32%),
TopMetal2 spacing, the output window and the final-netlist BIST (flop delays
alone, and the slow and fast SDF) passed. ``make signoff`` ended with
``make signoff: failed: sign-off fill-timing clock-slew`` after 2 h 46 min
(00:10 to 02:56).

Fix
---

Commit 379853d: a listed clock pin more than 300 um from its net's driver gets
a ``sg13g2_buf_16`` repeater halfway along the line from the driver, as the
clock net class does. The first ECO round with this change, run on run 20's
routed database in a scratch folder, put both repeaters in and left nothing
over 130 ps at the typical corner in any mode. Its lists then named only the
two recovery endpoints, at +0.335 ns by the ECO stage's reading::

   clock pin clkslew_120672/A: 140 ps at the typical corner, repeater halfway from its driver
   clock pin clkslew_520676/A: 139 ps at the typical corner, repeater halfway from its driver
   setup u_output_if.out_data_q[27]$_DFFE_PN0N_/RESET_B 0.3353

Run 21 (``r21_release_1_2.rst``) is the clean build of 379853d.
