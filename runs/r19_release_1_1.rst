Run 19: the clean sign-off of release 1.1
=========================================

Run 19 is ``make signoff`` in a fresh clone of commit b4446fa at
``/work/rel11b``, a sibling of the project's checkout, with ``build/`` linked
to an empty folder. It rebuilt every stage from synthesis to the GDS with seal
ring and fill, the ECO stage and the hand-off views, then ran the sign-off
command and every check of our own. Against run 18 (f1da433) it has the ECO
stage's clock net class (c44e818) and a ``signoff/pending`` without the two
rows that run 18 had made stale (cddf42a). The sign-off command gave
``SIGNOFF PASS`` and every check of our own passed.

Stages up to the ECO stage
--------------------------

Synthesis, placement and the clock-tree stage reproduce run 18: the output
window steps of the clock-tree stage gave run 18's figures to the picosecond::

   out_clk_fwd leaf: 9 delay cells (...), worst func slack +0.390 ns expected with the allowances
   bist tap after 6 cells: 3.4 ns receive setup, worst bist slack +0.370 ns expected with the allowances
   output window func slow: setup +1.469 (out_data[7]) to +1.932 (out_data[30]), hold +0.399 (out_data[12]) to +0.782 (out_data[7]), 44 bits

ECO stage
---------

The first round read the detailed route's extraction and listed, as in run
18, 11 hold endpoints, 8 setup endpoints under +0.42 ns (worst
``u_core.u_coeff.settle_high_c9[63]`` at +0.221 ns) and 4 slew drivers, and
with the new class 6 clock buffer inputs over 130 ps at the typical corner::

   ECO list: 11 hold
   ECO list: 8 setup
   ECO list: 0 load
   ECO list: 4 slew
   ECO list: 0 clock_slew
   ECO list: 6 clock_net
   clock net clkbuf_group_19/A: 184 ps at the typical corner, repeater halfway from its driver
   clock net clkbuf_group_23/A: 146 ps at the typical corner, repeater halfway from its driver
   clock net clkbuf_group_34/A: 157 ps at the typical corner, repeater halfway from its driver
   clock net clkbuf_group_62/A: 154 ps at the typical corner, repeater halfway from its driver
   clock net clkbuf_group_73/A: 142 ps at the typical corner, repeater halfway from its driver
   clock net clkbuf_repeat_20/A: 177 ps at the typical corner, repeater halfway from its driver

The second round, on the first round's extraction, found nothing left::

   ECO list: 0 hold
   ECO list: 0 setup
   ECO list: 0 load
   ECO list: 0 slew
   ECO list: 0 clock_slew
   ECO list: 0 clock_net
   ECO: the lists name nothing to mend

The signal slew miss that the trial third round on run 18's database had left
(``_177089_/Y``, 43 ps) does not appear here, since in ``make eco`` the clock
net repeaters go in with the first round and the second round reads its
routing.

Sign-off
--------

The sign-off command's summary (``signoff run signoff/comal_odc.toml --record
--out build/signoff``, inside ``make signoff``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  grid         11 of 11 items passed, 246 s
   PASS  electrical   28 of 28 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  slack        60 of 60 items passed, 281 s
   PASS  corners      15 of 15 items passed, 290 s
   PASS  crossings    8 of 8 items passed, 300 s
   PASS  macros       15 of 15 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  exceptions   3 of 3 items passed, 405 s
   PASS  clocks       12 of 12 items passed, 407 s
   PASS  constrained  26 of 26 items passed, 408 s
   PASS  sdc          34 of 34 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  power        5 of 5 items passed, 640 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 1164 s
   PASS  rtl          6 of 6 items passed, 1326 s
   PASS  lvs          22 of 22 items passed, 2633 s
   PASS  drc          3 of 3 items passed, 6227 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS comal_odc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` was judged against the locked copy beside the clone. The run was not
made with ``--release``. Notes that the tool printed and that qualify a pass:
the power figure's activity comes from a run without cell delays (glitch power
left out); the IR drop leaves out the pads' own current and is static with
ideal supplies at the four pads of each rail; the RTL equivalence compares
only with ``scan_en = 0``; LVS does not look inside the SRAMs, pads and
bond pads (black boxes); the router's checker skips some ``LEF58_ENCLOSURE``
rules, which the DRC deck then judges.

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
     - +0.667 / +3.046 / +3.907
     - +0.124 / +0.095 / +0.033
     - +1.698 / +0.853 / +0.460
     - +0.358 / +1.798 / +2.558
   * - scan
     - slow / typ / fast
     - +2.344 / +4.755 / +6.159
     - +0.088 / +0.095 / +0.033
     - +21.552 / +20.753 / +20.395
     - +20.379 / +21.824 / +22.571
   * - bist
     - slow / typ / fast
     - +0.571 / +1.569 / +2.214
     - +0.195 / +0.095 / +0.033
     - +1.292 / +0.720 / +0.500
     - +0.373 / +1.512 / +2.082

Against run 18 the fast and typical hold is 10 ps better (+0.023 to +0.033 ns
at the fast corner), bist slow setup is 39 ps worse (+0.610 to +0.571 ns) and
scan slow setup 66 ps worse (+2.410 to +2.344 ns). The ECO class is the only
input that differs from run 18, so these moves come from its repeaters and
the rerouting around them; the func slow setup and the output window are
within 3 ps of run 18.

Recorded figures (``runs/signoff.csv``, written by this run): power
168.88 mW, cell area 1.0145 mm2, core 3.4116 mm2, die 6.6564 mm2 (2580 x
2580 um), 109,860 synthesised cells, wire length 2.875 m, latency 22.2 core
cycles, 1 pixel per core cycle, worst setup +0.460 ns and worst hold
+0.033 ns over all modes, corners and ports. IR drop (``ir/VDD.log``,
``ir/VSS.log``): VDD 1.11% (13.3 mV worst), VSS 0.75% (9.04 mV worst).
Mutants: 28 of 30 caught in the whole design and 19 of 20 in the control
logic (survivors ``u_core.fill_c1`` and ``u_core.state_read_c1`` never reset,
``u_core.u_coeff.valid_c8`` stuck at 1, as in run 18).

Our own checks
--------------

In the same ``make signoff``, on the final layout::

   check_floorplan: 0 failed   (utilization 51.4% of the core, 1.014 mm2 of cells, 0.738 mm2 of macros)
   scan shift: PASS, 8 chains of 737 to 738 flops (44 on the falling edge), 128 bits each
   FOUR-STATE PASS: 1997 samples, none unknown
   PASS every point within 150 um of a complete set   (218 sets, worst 145.7 um, 131.0 um off the macros)
   PASS decap 10.36% of the free row area, at least 5%
   PASS no TopMetal2 beside a line wider than 5 um keeps less than 5 um over more than 50 um
   func   slow        0.358      0.000      0.153      0.000  PASS
   scan   slow        2.048      0.000      0.097      0.000  PASS
   bist   slow        0.358      0.000      0.194      0.000  PASS
   fill timing: PASS, slow-corner setup at least 0.000 ns in every mode
   clock slew slow func: PASS, 9861 pins from 3 pads, worst 0.183 ns at u_pad_pix_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew slow scan: PASS, 9837 pins from 1 pads, worst 0.182 ns at u_pad_core_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew slow bist: PASS, 9837 pins from 1 pads, worst 0.182 ns at u_pad_core_clk/p2c, limit 0.185 ns, 0 over, 0 register clock pins off the walk
   clock slew typ func: PASS, 9861 pins from 3 pads, worst 0.116 ns at u_pad_pix_clk/p2c, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew typ scan: PASS, 9837 pins from 1 pads, worst 0.115 ns at u_pad_core_clk/p2c, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew typ bist: PASS, 9837 pins from 1 pads, worst 0.115 ns at u_pad_core_clk/p2c, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew fast func: PASS, 9861 pins from 3 pads, worst 0.095 ns at clkbuf_group_23/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew fast scan: PASS, 9837 pins from 1 pads, worst 0.095 ns at clkbuf_group_23/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew fast bist: PASS, 9837 pins from 1 pads, worst 0.095 ns at clkbuf_group_23/A, limit 0.150 ns, 0 over, 0 register clock pins off the walk
   clock slew: PASS, 9 sessions
   output window final func slow: setup +1.698 (out_data[1]) to +1.999 (out_data[30]), hold +0.358 (out_data[11]) to +0.592 (out_data[3]), 44 bits
   output window final func typ: setup +0.853 (out_data[3]) to +1.046 (out_data[30]), hold +1.798 (out_data[12]) to +1.947 (out_data[3]), 44 bits
   output window final func fast: setup +0.460 (out_data[3]) to +0.587 (out_data[30]), hold +2.558 (out_data[12]) to +2.657 (out_data[7]), 44 bits
   output window final bist slow: setup +1.292 (out_data[1]) to +1.593 (out_data[30]), hold +0.373 (out_data[11]) to +0.608 (out_data[3]), 44 bits
   output window final bist typ: setup +0.720 (out_data[3]) to +0.912 (out_data[30]), hold +1.512 (out_data[12]) to +1.661 (out_data[3]), 44 bits
   output window final bist fast: setup +0.500 (out_data[3]) to +0.628 (out_data[30]), hold +2.082 (out_data[12]) to +2.182 (out_data[7]), 44 bits
   output window: PASS in every mode at every corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel11b/build/comal_odc/6_final.v
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel11b/build/comal_odc/6_final.v with routed delays at the slow corner
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on /work/rel11b/build/comal_odc/6_final.v with routed delays at the fast corner
   make signoff: every check passed

The slow-corner SDF run annotated every cell and net of the final netlist
(``bist sdf: slow corner, 63946 cells, 201553 IOPATH, 145681 INTERCONNECT,
6182 TIMINGCHECK blocks dropped, 7 SRAMs timed from clock to every DOUT
bit``). With the slow and the fast SDF the clean run reads done and pass after
20486 core cycles, as the RTL does, and each stuck-at bit sets only its own
SRAM's fail bit, for example at the slow corner::

   clean: bist status: done 1 pass 1 fail 0000000 cycles 20486 forwarded 20551 of 20551
   position: bist status: done 1 pass 0 fail 1000000 cycles 20486 forwarded 20551 of 20551

and at the fast corner::

   clean: bist status: done 1 pass 1 fail 0000000 cycles 20486 forwarded 20550 of 20550
   position: bist status: done 1 pass 0 fail 1000000 cycles 20486 forwarded 20550 of 20550

The clock-network slew figures equal those of the trial round on run 18's
database. The worst pin at the slow corner is now the ``pix_clk`` pad's own
core pin, 2 ps inside the 185 ps limit: the pad drives its buffer beside it,
and no change inside the trees moves that figure.

Run time
--------

Database times in the build folder: synthesis done at 08:20, placement 08:25,
clock trees with the window steps 08:46, global route 09:03, detailed route
09:35, ECO stage 09:53, final 10:33, GDS with seal ring and fill 10:44,
hand-off views read back 10:52, sign-off verdict 12:39 (DRC 6227 s of it),
our own checks from 12:39 to 13:17 (38 min). ``make signoff`` ran from
08:18:15 to 13:17:07 (4 h 59 min, ``real 298m51s``).

The layout picture ``runs/layout_r19.png`` is drawn from the run's final GDS
by ``flow/scripts/layout_png.py`` at 640 pixels.
