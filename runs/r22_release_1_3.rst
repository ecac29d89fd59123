Run 22: reset synchronizers placed by their registers, release 1.3
===================================================================

Release 1.2 (run 21) met every sign-off limit but missed the revision 1.1
target of +0.40 ns of slow-corner setup in bist: +0.313 ns, on the recovery
check of ``u_output_if.out_data_q[27]`` from the output reset synchronizer.
Run 22 is ``make signoff`` in a fresh clone of commit 0a2a729 at
``/work/rel13``, with ``build/`` linked to an empty folder. It rebuilt every
stage from synthesis to the GDS with seal ring and fill, the ECO stage and the
hand-off views, then ran the sign-off command and every check of our own,
among them the new ``make setup-margin``.

Cause
-----

The beat registers take the falling edge of ``out_clk``, so the recovery check
from the synchronizer's second flop has half a cycle, 4.17 ns in bist. In
run 21 the placer had left the synchronizer mid-south at (1397, 839) um, near
the reset pad, 2.40 mm from the farthest beat register. Its second flop's Q
drove a scan link 700 um away and the bypass mux (``sg13g2_mux2_1``) drove the
tree's first buffers 480 um away, so these two cells alone took 2.3 ns::

   2    0.160    1.008    1.016    4.846 ^ u_out_reset_sync.u_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3    0.205    1.292    1.319    6.169 ^ u_out_reset_sync.u_bypass_mux/X (sg13g2_mux2_1)
   8    0.115    0.722    0.694    7.715 ^ place14513/X (sg13g2_buf_1)
                                  0.313   slack (MET)

The ECO stage listed both endpoints in each round but mended neither, since
its setup repair times func only, where the same check has 5.0 ns.

Fix
---

The check came first (4a9a256). ``tools/setup_margin.py`` times the final
layout with its slow-corner SPEF, func and bist each in a session of its own,
and fails below +0.40 ns. On run 21's layout::

   setup margin func slow: PASS, worst +0.591 ns against +0.400 (0.591 u_core.u_lane_1.reach_low_c14[22]$_DFF_PN0_/D, ...)
   setup margin bist slow: FAIL, worst +0.313 ns against +0.400 (0.313 u_output_if.out_data_q[27]$_DFFE_PN0N_/RESET_B, ...)
   setup margin: FAIL in bist

The placement stage then got three changes, judged at placement by the bist
recovery check of the beat registers with ideal clocks and placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Placement
     - Commit
     - Worst beat register recovery, bist, slow
   * - as in run 21
     - 379853d
     - -0.349 ns
   * - synchronizer moved to the point nearest its farthest register
     - 9bdab61
     - +0.196 ns (the tree built around the old place stays)
   * - and its reset net buffered again, the tree's drivers sized to 0.25 ns
     - 472ac1a
     - +0.356 ns (repair hangs three buffers up to 1 mm apart on the mux)
   * - and a ``sg13g2_buf_8`` beside the mux takes the whole net
     - 0a2a729
     - +1.321 ns

The placement log of run 22::

   u_core_reset_sync: 4 cells to (1327.4, 1125.8) um, farthest of 4648 registers 1323 um (placer 2001 um), 773 buffers removed
   u_out_reset_sync: 4 cells to (1543.0, 1562.2) um, farthest of 64 registers 1817 um (placer 2403 um), 13 buffers removed
   u_pix_reset_sync: 4 cells to (511.8, 1316.3) um, farthest of 50 registers 494 um (placer 1391 um), 8 buffers removed
   Reset trees: 871 drivers in 11 levels, 707 steps of sizing

The sizing adds about 2,200 um2 of cell area at placement (1,649,241 against
1,647,001 um2 of design area in run 21).

Stages up to the sign-off command
---------------------------------

The clock-tree stage chose the same leaf as run 21 and a tap for 3.5 ns of
receive setup (the constraints keep 3.3 ns)::

   out_clk_fwd leaf: 9 delay cells (...), worst func slack +0.429 ns expected with the allowances
   bist tap after 6 cells: 3.5 ns receive setup, worst bist slack +0.305 ns expected with the allowances

The first ECO round listed the two memory BIST status registers that every
run since release 1.1 has had after detailed routing (run 21: -1.049 and
-0.792 ns), and sized them. The second round listed nothing::

   setup u_core.u_mbist.fail[4]$_DFF_PN0_/D -0.287 ns, below the target
   setup u_core.u_mbist.pass$_DFF_PN0_/D -0.513 ns, below the target
   setup: 2 cells resized
   ECO: 17 cells added, 31 nets routed again
   ECO: the lists name nothing to mend

Reset paths
-----------

Worst recovery and removal slack from each synchronizer's second flop to a
``RESET_B`` pin, read on the final layouts of runs 21 and 22 with their
extraction (a probe outside the flow, one mode and corner a session), in ns:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Recovery, bist slow, run 21
     - Recovery, bist slow, run 22
     - Removal, bist fast, run 21
     - Removal, bist fast, run 22
   * - output
     - +0.313
     - +2.710
     - +0.989
     - +0.390
   * - core
     - +1.288
     - +3.973
     - +0.314
     - +0.385
   * - pixel
     - +4.718
     - +5.907
     - +0.454
     - +0.345

In func at the slow corner the output synchronizer's recovery is +3.521 ns
(run 21: +1.128). The removal checks lose margin where the tree got faster and
stay above +0.34 ns.

Sign-off
--------

The sign-off command's verdict (``signoff run signoff/comal_odc.toml --record
--out build/signoff``, inside ``make signoff``)::

   PASS  slack        60 of 60 items passed, 130 s
   PASS  lvs          22 of 22 items passed, 2183 s
   PASS  drc          3 of 3 items passed, 3811 s
   SIGNOFF PASS comal_odc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in run 21, and ``lock`` (2 of 2) was judged
against the locked copy beside the clone. The notes that qualify a pass are
those of run 21.

After ``make signoff`` the command ran once more in the clone on the same
build, with ``--release`` and its own ``--out``::

   PASS  drc          3 of 3 items passed, 1670 s
   PASS  lvs          22 of 22 items passed, 2347 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comal_odc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the figures with the ``runs/signoff.csv`` that the first
run had written. In this mode the DRC ran without the kit's extra rules
("this is a release of over 10,000 cells"), which the plain run had.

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
     - +0.528 / +2.921 / +3.823
     - +0.109 / +0.075 / +0.022
     - +1.735 / +0.874 / +0.472
     - +0.352 / +1.796 / +2.559
   * - scan
     - slow / typ / fast
     - +2.732 / +4.889 / +5.935
     - +0.115 / +0.075 / +0.022
     - +21.581 / +20.767 / +20.404
     - +20.373 / +21.823 / +22.572
   * - bist
     - slow / typ / fast
     - +0.468 / +1.640 / +2.258
     - +0.145 / +0.075 / +0.022
     - +1.332 / +0.741 / +0.513
     - +0.364 / +1.508 / +2.081

The worst func setup path is ``u_core.u_lane_1.reach_low_c14[21]``
(+0.528 ns, run 21: +0.591 ns on bit 22 of the same register). The worst
bist setup is now ``u_output_if.out_data_q[16]`` from the output FIFO's read
pointer, a half-cycle path (+0.468 ns, run 21: +0.456 ns on the same
endpoint). Both meet the +0.40 ns target.

Recorded figures (``runs/signoff.csv``, written by this run): power
168.29 mW (89.54 mW in the output pads, 16.69 mW in the SRAMs, 28.72 mW in
the clock trees), cell area 1.0175 mm2 (51.5% of the core), 109,459
synthesised cells (53,633 logic cells), wire length 2.857 m, latency
22.2 core cycles. IR drop: VDD 1.10% (13.3 mV), VSS 0.74% (8.89 mV).
Mutants 28 of 30 and 19 of 20 with the survivors of run 21. SRAM output load:
worst 17.31 fF (``u_state_0`` ``B_DOUT[9]``), mean 10.44 fF over 304 pins.

Our own checks
--------------

In the same ``make signoff``, on the final layout::

   check_floorplan: 0 failed
   scan shift: PASS, 8 chains of 739 to 740 flops (44 on the falling edge), 128 bits each
   FOUR-STATE PASS: 1997 samples, none unknown
   RESET-WRITE PASS: 40 trials, 12 resets with a table enable high, no macro input moved
   PASS every point within 150 um of a complete set
   PASS decap 10.34% of the free row area, at least 5%
   PASS no TopMetal2 beside a line wider than 5 um keeps less than 5 um over more than 50 um
   setup margin func slow: PASS, worst +0.528 ns against +0.400 (0.528 u_core.u_lane_1.reach_low_c14[21]$_DFF_PN0_/D, ...)
   setup margin bist slow: PASS, worst +0.468 ns against +0.400 (0.468 u_output_if.out_data_q[16]$_DFFE_PN0N_/D, ...)
   setup margin: PASS, slow-corner setup at least +0.400 ns in func and bist
   func   slow        0.469      0.000      0.113      0.000  PASS
   scan   slow        2.252      0.000      0.136      0.000  PASS
   bist   slow        0.345      0.000      0.154      0.000  PASS
   fill timing: PASS, slow-corner setup at least 0.000 ns in every mode
   clock slew slow func: PASS, 9816 pins from 3 pads, worst 0.183 ns at u_pad_pix_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew typ func: PASS, 9816 pins from 3 pads, worst 0.119 ns at clkbuf_repeat_18/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew: PASS, 9 sessions
   output window: PASS in every mode at every corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel13/build/comal_odc/6_final.v with routed delays at the slow corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel13/build/comal_odc/6_final.v with routed delays at the fast corner
   make signoff: every check passed

With the fill extracted, bist setup rose from +0.090 ns (run 21) to
+0.345 ns, since the beat registers' recovery check no longer leads. With
both SDFs the clean BIST run reads done and pass after 20,486 core cycles and
each stuck-at bit sets only its own SRAM's fail bit.

Run time
--------

Database times in the build folder: synthesis done at 06:04, placement 06:11,
clock trees with the window steps 06:26, global route 06:39, detailed route
06:52, ECO stage 07:00, final 07:12, GDS with seal ring and fill 07:20,
hand-off views read back 07:24, sign-off verdict 08:28 (64 min, DRC 3811 s of
it), our own checks from 08:28 to 09:04 (37 min). ``make signoff`` ran from
06:02:21 to 09:04:14 (3 h 2 min).

The layout picture ``runs/layout_r22.png`` is drawn from the run's final GDS
by ``flow/scripts/layout_png.py`` at 640 pixels.
