Run 16: make signoff from a clean checkout of the release commit
================================================================

Run 16 is ``make signoff`` in a fresh clone of 0873a37, the release 1.0
commit, with ``build/`` linked to an empty folder. It started at 12:24 and
rebuilt every stage from the RTL: synthesis, floorplan, power grid, placement,
clock trees, global route with repair in every mode, detailed routing, the ECO
stage (two rounds), the final stage, the GDS with seal ring and fill, and the
hand-off views with their read-back. The sign-off command and every check of
our own then ran on the result.

Sign-off, as ``make signoff`` runs it (``signoff run signoff/comal_odc.toml
--out build/signoff``, with the kit's extra DRC rules)::

   N/A   lock         (no master copy of the locked limits beside the clone)
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 323 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  electrical   28 of 28 items passed, 193 s
   PASS  slack        60 of 60 items passed, 204 s
   PASS  clocks       18 of 18 items passed, 281 s
   PASS  power        5 of 5 items passed, 645 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  lvs          22 of 22 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 5438 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comal_odc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Our own checks on the final layout::

   PASS utilization: 49.9% of the core (0.963 mm2 of cells, 0.738 mm2 of macros), at most 70% once placed
   PASS keepout/instances: instances in the keep-out: none
   PASS scan/balance: lengths 667 to 668, within 4 flops
   scan shift: PASS, 8 chains of 667 to 668 flops, 128 bits each
   FOUR-STATE PASS: 1997 samples, none unknown
   worst point: (1620.3, 1001.7) um, 145.7 um from spare_132
   PASS every point within 150 um of a complete set
   PASS decap 10.36% of the free row area, at least 5%
   PASS no TopMetal2 beside a line wider than 5 um keeps less than 5 um over more than 50 um
   clean: BIST PASS
   gamma_0: BIST FAIL: fail bits set
   gamma_0: as expected, 151 s
   make signoff: every check passed

Reproduction of run 15
----------------------

The stages repeat exactly at their pinned thread counts (four, and eight for
detailed routing, the ECO stage and the final stage). The synthesised netlist
differs from run 10's only in the source paths of its attributes, the logs of
placement, clock trees and global route match run 10's line for line apart
from run times, the ECO stage listed the same misses (4 setup, 1 load,
4 transition and 3 clock-pin slews in its first round, none in its second),
and the final netlist and DEF are identical to run 15's, as is the slow-corner
SPEF apart from its date line. Run 16 is therefore run 15's layout, now built
by one command from committed files. The read-back of
the hand-off views gives run 15's slacks::

   read back slow func setup wns   0.114 tns     0.000  hold wns   0.184 tns     0.000
   read back slow scan setup wns   0.941 tns     0.000  hold wns   0.115 tns     0.000
   read back slow bist setup wns   0.123 tns     0.000  hold wns   0.184 tns     0.000
   read back fast func setup wns   3.059 tns     0.000  hold wns   0.042 tns     0.000
   read back fast scan setup wns   5.810 tns     0.000  hold wns   0.042 tns     0.000
   read back fast bist setup wns   2.285 tns     0.000  hold wns   0.042 tns     0.000

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func``
     - +0.114 / +2.018 / +3.059
     - +0.184 / +0.098 / +0.042
   * - ``scan``
     - +0.941 / +4.018 / +5.810
     - +0.115 / +0.098 / +0.042
   * - ``bist``
     - +0.123 / +1.697 / +2.285
     - +0.184 / +0.098 / +0.042

The other figures are those of run 15 as well: DRC 0 with 1,109 bond-pad
markers inside the kit's black boxes not counted, LVS 22 of 22 items, antenna
0, static drop 1.05% on ``VDD`` (12.5 mV) and 0.70% on ``VSS`` (8.46 mV), power
162.9 mW, die 6,656,400 um2, core 3.412 mm2, cell area 0.963 mm2 (49.9%), the
worst SRAM output 16.91 fF of 64 fF over all 304 pins, and every layer's
density after fill as in run 15 (Metal2 the lowest of the metals at 38.8%).

The sign-off run of ``make signoff`` finds no master copy of the locked limits
beside the clone, which lies outside the working tree, so its ``lock`` check
is not applicable there. ``signoff run
signoff/comal_odc.toml --only lock`` in the working tree, whose lock files are
those of 0873a37, gave ``PASS  lock  2 of 2 items passed``. The ``--release``
run in the clone gave::

   PASS  slack        60 of 60 items passed, 294 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  lvs          22 of 22 items passed, 2267 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comal_odc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``runs/signoff.csv`` was recorded from run 16 by the same two ``--only ...
--record`` runs as for run 15, in the clone, on run 16's build folder.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan and power grid
     - 2
   * - placement
     - 5
   * - clock trees and their hold repair
     - 4
   * - global route with repair in every mode
     - 10
   * - detailed routing (eight threads)
     - 27
   * - ECO stage, two rounds
     - 16
   * - final stage
     - 23
   * - GDS with seal ring and fill
     - 8
   * - hand-off views and their read-back
     - 5
   * - sign-off command (DRC with the kit's extra rules 91 min)
     - 94
   * - our own checks (BIST 8 runs of 2 to 3 min)
     - 16
   * - total
     - 209

What was not run
----------------

The metal fill is not in the extracted parasitics of this run or of sign-off.
Its bound is in ``r15_fill_window.rst``, measured on run 15's database, which
has the same netlist and routing. The final-netlist BIST runs without routed
delays, and the stricter antenna deck of the kit's notes was not run.
