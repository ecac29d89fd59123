Run 21: the clean sign-off of release 1.2
=========================================

Run 21 is ``make signoff`` in a fresh clone of commit 379853d at
``/work/rel12c``, a sibling of the project's checkout, with ``build/`` linked
to an empty folder. It rebuilt every stage from synthesis to the GDS with seal
ring and fill, the ECO stage and the hand-off views, then ran the sign-off
command and every check of our own. Against run 20 (01dc9e4,
``r20_reset_scope.rst``) only the ECO stage's clock pin class differs.
The sign-off command gave ``SIGNOFF PASS`` and every check of our own
passed.

Stages up to the ECO stage
--------------------------

Synthesis, placement, the clock trees and the routing reproduce run 20: the
netlists differ only in the clone's path in their source attributes, and the
clock-tree stage's window steps chose the same leaf and tap::

   out_clk_fwd leaf: 9 delay cells (sg13g2_dlygate4sd3_1 x5, sg13g2_dlygate4sd2_1 x3, sg13g2_dlygate4sd1_1), worst func slack +0.423 ns expected with the allowances
   bist tap after 6 cells: 3.4 ns receive setup, worst bist slack +0.394 ns expected with the allowances

Detailed routing ended with no violation.

ECO stage
---------

The first round's lists equal run 20's. The two clock pins now get repeaters
halfway from their driver::

   ECO list: 0 hold
   ECO list: 3 setup
   ECO list: 1 load
   ECO list: 4 slew
   ECO list: 2 clock_slew
   ECO list: 11 clock_net
   clock pin clkslew_120672/A: 140 ps at the typical corner, repeater halfway from its driver
   clock pin clkslew_520676/A: 139 ps at the typical corner, repeater halfway from its driver
   setup: 2 cells resized
   ECO: 20 cells added, 37 nets routed again

The second round listed only the two bist recovery endpoints of the beat
registers at the slow corner, which the stage holds with the output paths, and
no clock pin or clock net::

   ECO list: 0 clock_slew
   ECO list: 0 clock_net
   setup u_output_if.out_data_q[27]$_DFFE_PN0N_/RESET_B 0.335 ns, below the target
   setup u_output_if.out_data_q[28]$_DFFE_PN0N_/RESET_B 0.336 ns, below the target
   setup: 0 cells resized

Sign-off
--------

The sign-off command's summary (``signoff run signoff/comal_odc.toml --record
--out build/signoff``, inside ``make signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         11 of 11 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   28 of 28 items passed, 109 s
   PASS  slack        60 of 60 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 124 s
   PASS  corners      15 of 15 items passed, 131 s
   PASS  macros       15 of 15 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  clocks       12 of 12 items passed, 185 s
   PASS  constrained  26 of 26 items passed, 185 s
   PASS  sdc          34 of 34 items passed, 187 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  power        5 of 5 items passed, 532 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  rtl          6 of 6 items passed, 612 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          22 of 22 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 4084 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS comal_odc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` was judged against the locked copy beside the clone. The run was not
made with ``--release``. The notes that qualify a pass are those of run 19:
the power figure's activity comes from a run without cell delays; the IR drop
leaves out the pads' own current and is static with ideal supplies at the
four pads of each rail; the RTL equivalence compares only with
``scan_en = 0``; LVS does not look inside the SRAMs, pads and bond pads; the
router's checker skips some ``LEF58_ENCLOSURE`` rules, which the DRC deck
then judges.

Worst slack per mode and corner from the sign-off run's timing tables
(``timing/MODE/CORNER/sta.tsv``), in ns, core paths and output ports apart:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Core setup
     - Core hold
     - Output setup
     - Output hold
   * - func
     - slow / typ / fast
     - +0.591 / +2.914 / +3.829
     - +0.144 / +0.085 / +0.021
     - +1.699 / +0.851 / +0.457
     - +0.364 / +1.806 / +2.565
   * - scan
     - slow / typ / fast
     - +1.658 / +4.445 / +5.984
     - +0.059 / +0.085 / +0.021
     - +21.554 / +20.749 / +20.392
     - +20.383 / +21.831 / +22.578
   * - bist
     - slow / typ / fast
     - +0.313 / +1.798 / +2.355
     - +0.163 / +0.085 / +0.021
     - +1.301 / +0.721 / +0.500
     - +0.371 / +1.515 / +2.087

The worst func setup path is ``u_core.u_lane_1.reach_low_c14[22]`` (+0.591 ns).
The worst bist setup is the recovery check of ``u_output_if.out_data_q[27]``
from the output reset synchronizer's second flop (+0.313 ns), a path from a
rising edge to the falling-edge beat registers, half of the 8.333 ns bist
cycle. The revision 1.1 goal of +0.40 ns of slow-corner setup is met in func
and missed in bist by 0.087 ns on this path: the synchronizer sits near the
middle of the core, about 1 mm from the ``out_clk`` leaf that clocks it and
from the beat registers at the north and east edges. Run 19 had +0.571 ns in
bist. Against run 19, func setup is 76 ps lower and the fast-corner hold 12 ps
lower.

Recorded figures (``runs/signoff.csv``, written by this run): power
168.39 mW (89.54 mW in the output pads, 16.69 mW in the SRAMs, 28.84 mW in
the clock trees), cell area 1.0152 mm2, core 3.4116 mm2, die 6.6564 mm2
(2580 x 2580 um), 109,459 synthesised cells (53,633 logic cells, 5,943
registers), wire length 2.841 m, latency 22.2 core cycles, 1 pixel per core
cycle. IR drop (``ir/VDD.log``, ``ir/VSS.log``): VDD 1.11% (13.3 mV worst),
VSS 0.75% (8.94 mV worst). Mutants: 28 of 30 caught in the whole design and
19 of 20 in the control logic, with the survivors of run 19
(``u_core.fill_c1`` and ``u_core.state_read_c1`` never reset,
``u_core.u_coeff.valid_c8`` stuck at 1). SRAM output load: worst 17.28 fF
(``u_state_1`` ``A_DOUT[17]``), mean 10.60 fF over 304 pins.

Our own checks
--------------

In the same ``make signoff``, on the final layout::

   check_floorplan: 0 failed
   scan shift: PASS, 8 chains of 739 to 740 flops (44 on the falling edge), 128 bits each
   FOUR-STATE PASS: 1997 samples, none unknown
   RESET-WRITE PASS: 40 trials, 12 resets with a table enable high, no macro input moved
   PASS every point within 150 um of a complete set
   PASS decap 10.32% of the free row area, at least 5%
   PASS no TopMetal2 beside a line wider than 5 um keeps less than 5 um over more than 50 um
   func   slow        0.400      0.000      0.171      0.000  PASS
   scan   slow        1.193      0.000      0.113      0.000  PASS
   bist   slow        0.090      0.000      0.174      0.000  PASS
   fill timing: PASS, slow-corner setup at least 0.000 ns in every mode
   clock slew slow func: PASS, 9837 pins from 3 pads, worst 0.183 ns at u_pad_pix_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew typ func: PASS, 9837 pins from 3 pads, worst 0.116 ns at u_pad_pix_clk/p2c, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew fast func: PASS, 9837 pins from 3 pads, worst 0.089 ns at eco_clock_1721877/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew: PASS, 9 sessions
   output window final func slow: setup +1.699 (out_data[3]) to +1.994 (out_data[29]), hold +0.364 (out_data[20]) to +0.597 (out_data[3]), 44 bits
   output window final func slow: PASS, every bit at least +0.30 ns
   output window final bist slow: setup +1.301 (out_data[3]) to +1.596 (out_data[29]), hold +0.371 (out_data[20]) to +0.605 (out_data[3]), 44 bits
   output window final bist slow: PASS, every bit at least +0.30 ns
   output window final func fast: setup +0.457 (out_data[3]) to +0.583 (out_data[29]), hold +2.565 (out_data[20]) to +2.661 (out_data[3]), 44 bits
   output window final func fast: PASS, every bit at least +0.30 ns
   output window: PASS in every mode at every corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on 6_final.v
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on 6_final.v with routed delays at the slow corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on 6_final.v with routed delays at the fast corner
   make signoff: every check passed

With the slow and the fast SDF the clean run reads done and pass after 20486
core cycles, as the RTL does, and each stuck-at bit sets only its own SRAM's
fail bit, for example at the slow corner::

   clean: bist status: done 1 pass 1 fail 0000000 cycles 20486 forwarded 20551 of 20551
   position: bist status: done 1 pass 0 fail 1000000 cycles 20486 forwarded 20551 of 20551

The slow-corner SDF annotated every cell (``bist sdf: slow corner, 63937
cells, 201394 IOPATH, 145440 INTERCONNECT, 6198 TIMINGCHECK blocks dropped, 7
SRAMs timed from clock to every DOUT bit``).

Run time
--------

Database times in the build folder: synthesis done at 01:36, placement 01:41,
clock trees with the window steps 01:55, global route 02:11, detailed route
02:28, ECO stage 02:44, final 02:56, GDS with seal ring and fill 03:02,
hand-off views read back 03:06, sign-off verdict 04:14
(68 min, DRC 4084 s of it), our own checks from 04:14 to 04:50 (35 min).
``make signoff`` ran from 01:35:51 to 04:49:39 (3 h 14 min).

Run 20's ``make signoff`` ran beside this one until 02:56, its later steps at
a lower priority.

The layout picture ``runs/layout_r21.png`` is drawn from the run's final GDS
by ``flow/scripts/layout_png.py`` at 640 pixels.
