Runs 23 to 27: diodes at the SRAM pins, release 1.4
====================================================

Release 1.3 (run 22) passed sign-off, but its GDS breaks the antenna rule at
SRAM inputs. ``check_antennas`` and the sign-off command read the SRAMs as
abstracts with no wire inside, and the kit's antenna deck counts any
diffusion on a net as protection, even a driver that only TopMetal1 joins.
``tools/antenna_strict.py`` (``make antenna-strict``) reads the final GDS with
a copy of the kit's deck in which a diode or a drain counts only on the layers
whose wiring already reaches it. Since ea53bd7 it marks gates from half the
limit and names the worst.

Run 27 rebuilt release 1.3 (``make gds`` in a fresh clone of 0a2a729, 14:44
to 16:00) and read its GDS with the reading of ea53bd7::

   worst metal ratio: 239.4 at (826.51, 1696.53) in u_core.u_state_2.u_sram
   gate at (826.51, 1692.29) in u_core.u_state_2.u_sram: over from Ant.b_Metal3 (limit 200), metal ratio 235.2, via ratio 0.0
   gate at (853.54, 1696.53) in u_core.u_state_2.u_sram: over from Ant.b_Metal2 (limit 200), metal ratio 201.2, via ratio 0.0
   gate at (1202.32, 601.92) in u_core.u_state_0.u_sram: over from Ant.b_TopMetal1 (limit 200), metal ratio 217.6, via ratio 0.0
   706 gates marked, 8 at or over the limit
   antenna strict: FAIL, 8 gates at or over the limit in /var/cache/rel13b_build/comal_odc/6_final.gds

These are the two inputs first named against release 1.3 (``u_state_2``
``B_ADDR[4]`` from Metal3 and ``u_state_0`` ``A_ADDR[1]`` from TopMetal1) and
one more in ``u_state_2``, two gates to each input. An earlier rebuild of
db947f7, whose flow is that of 0a2a729, gave the same 8 gates and ratios; the
first reading of release 1.3 gave 246 and 278 for the two inputs. The reading
fails as it should on the kit's 512x64 SRAM with a 400 um Metal2 wire added on
``A_ADDR[0]`` (ratio 563.4 on 2 gates) and passes on the SRAM alone (worst
122.0).

Cause and fix
-------------

An SRAM address gate is small (0.20 um2), and the wire inside the macro
already takes up to 41% of the 200 limit, which ``check_antennas`` does not
see. The flow's diodes went in after routing, where ``check_antennas`` saw a
violation, so an SRAM pin got one only when its outside wire alone broke the
rule. Commit 4dfd10e puts a ``sg13g2_antennanp`` at the halo edge in line
with every SRAM input and one beside every gate that an SRAM output drives,
before global routing (1,496 and 304 diodes).

Run 23 is ``make signoff`` in a fresh clone of 4dfd10e. It failed twice:

- The strict reading still found one input, ``u_state_0`` ``A_ADDR[4]``
  (net17672), at 228.3 from Metal3 (10 markers on 2 gates). The router had
  joined its diode, 53 um away in the fourth row, only through Metal4, so
  108.0 of Metal2 and 119.3 of Metal3 had no diode below them.
  ``check_antennas`` reads 153.67 for this pin.
- Sign-off's ``electrical`` failed on slew at the slow corner, 25 of 28
  items. The final stage's antenna repair put a diode beside
  ``u_lane_0.u_clock_gate.u_gate`` and rerouted its 800 um enable net from
  ``_191612_`` (``sg13g2_nand4_1``), whose wire went from 0.106 to 0.149 pF::

     fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_58/A 2.718 ns (at most 2.507), u_core.u_lane_0.u_clock_gate.u_gate/GATE 2.718 ns (at most 2.507)

- The strict check stopped with a ``TypeError`` in its own report reader
  before judging, so ``make signoff`` failed on it too.

The final stage now reads every SRAM input with ``check_antennas`` and gives
an input at 110 or more (55% of the limit) on a layer with no diode another
diode at the halo edge, then routes its net again (0253939). After the
antenna rounds it extracts the layout and buffers each driver of a pin over
its transition limit with a ``sg13g2_buf_8`` (0712029). Run 24 is ``make
signoff`` in a fresh clone that began at 0253939 and was moved to 0712029
before its final stage, the only stage that the two commits change. The
final stage's log::

   SRAM antenna round 1: u_core.u_position.u_sram/A_DIN[24] at 146.0
   SRAM antenna round 1: u_core.u_state_0.u_sram/A_ADDR[4] at 153.7
   SRAM antenna round 1: u_core.u_state_2.u_sram/B_DIN[16] at 319.1
   SRAM antenna round 2: u_core.u_state_2.u_sram/B_DIN[16] at 252.3
   SRAM antenna: 4 diodes added
   slew u_core.u_lane_0.u_clock_gate.u_gate/GATE 2.7193 ns against 2.5074 ns, driven by _191612_/Y
   slew round 1: _191612_/Y buffered
   slew: 1 buffers added

The strict reading of run 24's GDS passed (``antenna strict: PASS, no marker``)
and ``electrical`` passed 28 of 28, but ``routing`` failed, 5 of 9 items. The
extraction inside the final stage had dropped the router's patches from the
whole database::

   fail rules/Min_Area/Metal2: 16491 in .../signoff/routing/violations.txt: _000315_ at 639.840 1426.320 um, ...
   fail rules/Metal_Spacing/Metal2: 2 in .../signoff/routing/violations.txt: net15880 at 1347.835 840.993 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

A second extraction in the same session also scales from the last
``adjust_rc`` factor: on run 23's final database it gave a slow view 1.27
times the nominal capacitance instead of 1.12 (558.5 against 491.5 pF summed
over 64,611 nets). Commit 13547a0 moves the extraction into a session of its
own (``flow/scripts/final_slew.tcl``), which reads the database that the final
stage writes before each round and lists the drivers. On run 23's final
database it lists ``_191612_/Y`` alone, in 55 s.

Run 25 is ``make signoff`` in a fresh clone of 13547a0. Its ``build/`` held
copies of run 24's databases and content stamps up to the ECO stage, whose
inputs are the same in both commits, so it ran the final stage and every step
after it. The final stage gave the same log as run 24, with 4 diodes and one
buffer, and routed clean. The sign-off command passed every check that it
reached (``electrical`` 28 of 28, ``routing`` 6 of 6, ``slack`` 60 of 60), with
slow-corner setup of +0.410 ns in func and bist. The session ended, and the
machine with it, while ``drc``, ``lvs`` and the strict reading still ran, so
run 25 has no verdict and no run record of the command.

Run 26: release 1.4
-------------------

Run 26 is ``make signoff`` in a fresh clone of 13547a0 with ``build/`` linked
to an empty folder, from 14:44. It rebuilt every stage from synthesis to the
GDS with seal ring and fill, the hand-off views, the sign-off command and our
own checks. Routing placed the 1,496 and 304 diodes before global routing, and
global routing's repair added 34. The final stage's log::

   SRAM antenna round 1: u_core.u_state_0.u_sram/A_ADDR[4] at 154.1
   SRAM antenna: 1 diodes added
   slew: 0 buffers added
   router violations 0
   antenna violations 0

The sign-off command (``signoff run signoff/comal_odc.toml --record --out
build/signoff``, inside ``make signoff``)::

   PASS  antenna      1 of 1 items passed, 93 s
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  slack        60 of 60 items passed, 143 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  lvs          22 of 22 items passed, 1949 s
   PASS  drc          3 of 3 items passed, 3610 s
   figures: ... cell_area_um2=1.0276e+06 wire_length_um=2.8902e+06 power_mw=168.41 period_ns=8.333 setup_slack_ns=0.40347 hold_slack_ns=0.029456 ...
   SIGNOFF PASS comal_odc: 30 passed; not applicable: frozen, rebuilt, levels, record

``lock`` (2 of 2) was judged against the locked copy beside the clone, and
``faults`` passed 2 of 2.

After ``make signoff`` the command ran once more in the clone on the same
build, with ``--release`` and its own ``--out`` (17:31 to 18:06)::

   PASS  drc          3 of 3 items passed, 1354 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          22 of 22 items passed, 1877 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comal_odc: 31 passed; not applicable: frozen, rebuilt, levels

``record`` compared the figures with the ``runs/signoff.csv`` that the first
run had written.

The strict reading inside ``make signoff`` (the reading of 13547a0, which
marks only gates at or over the limit) gave ``antenna strict: PASS, no marker
on build/comal_odc/6_final.gds``. The reading of ea53bd7 on the same GDS::

   worst metal ratio: 199.1 at (1402.41, 1145.93) in u_core.u_state_1.b_read_q\[1\]$_DFF_PN0_
   worst via ratio: no gate marked
   673 gates marked, 0 at or over the limit
   antenna strict: PASS, no gate at or over the limit in /var/cache/rel17_build/comal_odc/6_final.gds

The worst gate lies in the flop whose D input ``u_state_1``'s ``B_DOUT[1]``
drives, with the diode ``sram_diode_1347`` beside it. At 199.1 it is 0.9
under the limit, so the diodes at the gates that SRAM outputs drive leave
little room. The final stage reads again only the SRAM inputs, not those
gates.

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
     - +0.403 / +2.934 / +3.833
     - +0.182 / +0.099 / +0.029
     - +1.712 / +0.859 / +0.462
     - +0.375 / +1.812 / +2.569
   * - scan
     - slow / typ / fast
     - +3.197 / +4.951 / +5.951
     - +0.059 / +0.099 / +0.029
     - +21.559 / +20.753 / +20.394
     - +20.395 / +21.838 / +22.582
   * - bist
     - slow / typ / fast
     - +0.403 / +1.727 / +2.311
     - +0.182 / +0.099 / +0.029
     - +1.311 / +0.727 / +0.503
     - +0.386 / +1.523 / +2.092

The worst func and bist setup path is ``u_core.u_lane_1.reach_low_c14[20]``
at +0.403 ns, 3 ps above the +0.40 ns target (run 22: +0.528 ns on bit 21 of
the same register).

Our own checks in the same ``make signoff``::

   PASS utilization: 51.8% of the core (1.028 mm2 of cells, 0.738 mm2 of macros), at most 70% once placed
   check_floorplan: 0 failed
   scan shift: PASS, 8 chains of 739 to 740 flops (44 on the falling edge), 128 bits each
   FOUR-STATE PASS: 1997 samples, none unknown
   RESET-WRITE PASS: 40 trials, 12 resets with a table enable high, no macro input moved
   worst point: (1620.3, 1001.7) um, 145.7 um from spare_132
   PASS every point within 150 um of a complete set
   PASS decap 10.36% of the free row area, at least 5%
   PASS no TopMetal2 beside a line wider than 5 um keeps less than 5 um over more than 50 um
   setup margin func slow: PASS, worst +0.403 ns against +0.400 (0.403 u_core.u_lane_1.reach_low_c14[20]$_DFF_PN0_/D, ...)
   setup margin bist slow: PASS, worst +0.403 ns against +0.400 (0.403 u_core.u_lane_1.reach_low_c14[20]$_DFF_PN0_/D, ...)
   func   slow        0.313      0.000      0.181      0.000  PASS
   scan   slow        2.896      0.000      0.085      0.000  PASS
   bist   slow        0.259      0.000      0.183      0.000  PASS
   fill timing: PASS, slow-corner setup at least 0.000 ns in every mode
   clock slew slow func: PASS, 9838 pins from 3 pads, worst 0.183 ns at u_pad_pix_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew typ func: PASS, 9838 pins from 3 pads, worst 0.126 ns at clkbuf_group_16/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew fast func: PASS, 9838 pins from 3 pads, worst 0.107 ns at clkbuf_group_16/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   output window: PASS in every mode at every corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel17/build/comal_odc/6_final.v with routed delays at the slow corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel17/build/comal_odc/6_final.v with routed delays at the fast corner
   antenna strict: PASS, no marker on build/comal_odc/6_final.gds
   make signoff: every check passed

SRAM output load (``flow/scripts/sram_loads.tcl``, final stage)::

   SRAM outputs: 304 pins, worst u_core.u_position.u_sram/A_DOUT[58] 22.78 fF of 64.00 fF, mean 15.13 fF, 0 over their limit

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22; strict reading on run 27's rebuild)
     - Release 1.4 (run 26)
   * - Strict antenna reading, final GDS
     - FAIL, 8 gates at or over 200, worst 239.4
     - PASS, no gate at or over 200, worst 199.1
   * - Sign-off ``antenna``
     - PASS
     - PASS
   * - Slow-corner setup, func / bist (at least +0.40)
     - +0.528 / +0.468
     - +0.403 / +0.403
   * - Hold, worst (fast corner)
     - +0.022
     - +0.029
   * - Output window func, setup (slow / typ / fast)
     - +1.735 / +0.874 / +0.472
     - +1.712 / +0.859 / +0.462
   * - Output window func, hold (slow / typ / fast)
     - +0.352 / +1.796 / +2.559
     - +0.375 / +1.812 / +2.569
   * - Clock-network slew (slow / typ / fast)
     - 0.183 / 0.119 / 0.098
     - 0.183 / 0.126 / 0.107
   * - Fill timing, slow setup (func / scan / bist)
     - +0.469 / +2.252 / +0.345
     - +0.313 / +2.896 / +0.259
   * - SRAM output load, worst / mean (fF, limit 64)
     - 17.31 / 10.44
     - 22.78 / 15.13
   * - Cell area, utilization
     - 1.017 mm2, 51.5%
     - 1.028 mm2, 51.8%
   * - Decap, spares
     - 10.34%, 145.7 um
     - 10.36%, 145.7 um
   * - Power, IR drop VDD / VSS
     - 168.3 mW, 1.10% / 0.74%
     - 168.4 mW, 1.11% / 0.74%
   * - DRC, LVS
     - clean (3811 s), 22 of 22
     - clean (3610 s), 22 of 22

The 1,800 SRAM diodes take 9,790 um2 (5.44 um2 each) of the 10,100 um2 that
the cell area grew, and they raise the mean SRAM output load by 4.7 fF. The
setup margin falls by 0.125 ns on the same lane register without any change
to its logic or constraints, so the diodes and the longer detours around them
are the likely cause, though no path of run 22 and run 26 was compared cell
by cell.

Power on the workload: 168.41 mW, 89.54 mW of it in the output pads and
16.70 mW in the SRAMs. IR drop: VDD 1.11% (13.3 mV), VSS 0.74% (8.90 mV).
Mutants 28 of 30 and 19 of 20 with the survivors of run 22, coverage 100% of
lines and branches. ``runs/signoff.csv`` is recorded from run 26.

What went unchecked
-------------------

- The strict reading marks gates from half the limit only, so gates under
  100 are not listed, and the worst ratio of the whole layout is the worst
  of the marked gates.
- ``check_antennas`` in the final stage leaves out the SRAM's own wire, and
  its figure for an input is not the strict reading's. The final stage's
  threshold of 110 was set from run 23's one input (153.67 there against 228.3
  in the strict reading), not derived.
- Runs 23, 24 and 25 were not signed off, and run 25 reused run 24's databases
  before the final stage. Run 26 is the only clean build of 13547a0.
- Release 1.2, 1.1 and 1.0's GDS were not read with the strict reading.
- The share of the ratio that the wire inside an SRAM takes (up to 41%, as the
  specification and the flow's comments give it) was not measured again. The
  kit's 512x64 macro read alone has its worst gate at 122.0 (61% of the
  limit) with no wire outside it, and which pin that gate belongs to was not
  traced.

Run time
--------

Database times in the build folder: synthesis done at 14:45, placement
14:51, clock trees with the window steps 15:04, global route 15:15, detailed
route 15:32, ECO stage 15:48, final 16:14, GDS with seal ring and fill 16:21,
hand-off views 16:25, sign-off verdict 17:31 (DRC 3610 s of it), our own checks
until 17:55. ``make signoff`` ran from 14:44:18 to 17:55:29 (3 h 11 min).
Run 27 ran beside it until 16:00, and the two strict readings of ea53bd7 from
16:04 to 17:02.

The layout picture ``runs/layout_r26.png`` is drawn from the run's final GDS
by ``flow/scripts/layout_png.py`` at 640 pixels.
