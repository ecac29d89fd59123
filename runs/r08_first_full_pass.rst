Run 8: first full pass to a GDS with seal ring and fill, and its sign-off
=========================================================================

Run 8 took the RTL of 5d03ee4 (row band's multiplier registered at C3) through
every stage with the scripts of b87543a, each stage in its own session as the
Makefile runs them: synthesis, floorplan, power grid, placement with spare sets,
clock trees with repair, output delay chains, hold repair in bist and scan
modes, global route with repair, antennas and decap, detailed route on eight
threads, antenna rounds, fill cells, extraction, GDS, seal ring and tiled metal
fill. ``signoff run signoff/comal_odc.toml -D build=build/run8`` then ran every
check, and the checks of our own ran on the final database, netlist and GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
     - Overflow
     - DRC
     - Cell area or utilization
   * - placement (ideal clocks)
     - 0.00 / 0.00
     - not read
     - not run
     - not run
     - 47% of the core (1.593 mm2 with macros)
   * - clock trees, repaired (placement estimate)
     - +0.095 / 0
     - +0.050 after the output chains
     - not run
     - not run
     - 49%
   * - global route, before repair
     - -1.247 / not read (core clock)
     - not read
     - 0
     - not run
     -
   * - global route, repaired
     - -0.257 / not read (``rate_c4`` only)
     - +0.030 (core clock)
     - 0
     - not run
     - decap 10.3% of the free rows
   * - detailed route and antenna rounds
     - +0.138 / 0 (extracted, flow)
     - +0.041 (extracted, flow)
     - none
     - 0 (router), 0 antenna nets
     -
   * - sign-off (every mode and corner)
     - see below
     - see below
     -
     - see below
     - 0.947 mm2 of cells, 49.4% utilization

The global-route rows mix the forwarded clock's corners in one session, so only
the core clock's group is quoted. The flow's final figures are single-corner
sessions with the extracted capacitance scaled as sign-off scales it.

Sign-off
--------

From the log (abridged)::

   OPEN  slack  58 of 60 items passed
     fail hold/scan/fast_1p32V_m40C: -0.008147 ns, u_input_fifo.write_gray[2]
          to u_input_fifo.u_write_pointer_sync.stage1[2]; 3 of 11898 endpoints miss
     fail hold/bist/fast_1p32V_m40C: -0.008135 ns, same path; 3 of 11882 endpoints miss
   OPEN  electrical  25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: u_core.u_position.u_sram/A_DOUT[50]
          66.83 fF (at most 64), and the same in scan and bist
   OPEN  clocks  15 of 18 items passed
     fail slew/func/typ_1p20V_25C: 164.12 ps (at most 150),
          u_core.u_lane_0.unreachable_c9[2]/CLK; 1 of 5378 pins, in every mode
   PASS  sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3
   PASS  crossings, antenna, bench, coverage, mutants, gatesim, power, equiv, drc, lvs
   ir     VDD 1.05% static drop at the workload's power (limit 1.6%)

The other checks: structure, placement, grid, parasitics, corners, macros,
gatesim, power, routing, ir and lvs had nothing failing but the pending rows
left from run 6, which the run had read at its start (``nothing fails under the
pending row``); those rows are now gone. ``rtl`` passed against the frozen RTL,
whose C4 differs from run 8's in structure only::

   note: not a full proof: 37 of 18207 compare points rest on 20000 random cycles
         (u_core.u_coeff.rate_c4[0], ...)

LVS matched every pin and port of the GDS with seal ring and fill (22 items,
SRAMs and pads as the kit's black boxes). Power was 162.9 mW on the workload,
89.6 mW of it in the output pads, 16.7 mW in the SRAMs and 25.2 mW in the clock
trees. The static drop was 1.05% on VDD and 0.71% on VSS. The DRC deck (6237 s) found nothing on
the GDS with seal ring and fill, density included; it left out 1,109 markers
inside the kit's black boxes, where a bond pad meets its I/O cell.

Own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow/scripts/check_floorplan.py`` on ``6_final.odb``
     - PASS, 0 failed, keep-out free of cells and wires
   * - ``tools/scan_shift.py`` on the final netlist
     - PASS, 8 chains of 667 or 668 flops, 128 bits each
   * - ``tests/bist_netlist/run.sh``
     - PASS: clean run ``BIST PASS`` in 20,486 core cycles, and the stuck-at
       bit in gamma 0 sets only gamma 0's fail bit
   * - ``tools/check_decap.py``
     - PASS, 10.31% of the free row area
   * - ``tools/check_tm2_spacing.py`` on the final GDS
     - PASS, 130 of 223 TopMetal2 polygons have parts wider than 5 um
   * - ``tools/check_spares.py``
     - FAIL: 152 complete sets; 645 points of the 5 um grid lie further than
       150 um from a set, all of them over the two-port SRAMs (worst 159.0 um);
       off the macros the worst point is 131.0 um away

Each of our own checks was seen to fail on a bad input: the keep-out check on
a database copy with a probe wire on Metal3 across the keep-out; the spare check
on a copy with every third set removed (292 um) and one with broken sets; the
decap check on a copy with three of four decaps removed (2.59%); the TopMetal2
check on a small GDS with two 10 um lines 3 um apart over 60 um; the BIST run on
a netlist whose gamma 0 fail bit cannot set, and on a time-out; the scan shift
on a cut link (run 4).

Diagnosis
---------

Setup now passes in every mode at every corner. The post-route repair with the
scaled capacitance found every core path but ``rate_c4``, and the detailed
routes came out better than the global-route estimate. ``rate_c4`` still read
-0.257 ns at global route with the record select ahead of the multiplier, so
the RTL was changed once more at freeze (both rate products, then the select;
run 9).

The three hold misses are Gray pointer bits of the input FIFO into their
synchronizer in the test modes, where both trees run on ``core_clk``. The bist
and scan hold repair ran at the clock tree stage with placement estimates and
a 0.05 ns margin, and routing took the rest. The capacitance miss is one
position SRAM output whose capture flop sits 2.8 fF too far away for the
macro's 64 fF limit, which the post-route repair did not see at its 10% margin.
The clock slew miss is one leaf at the typical corner.

These are the next fixes, as an ECO on this routed database: a hold buffer on
each of the three pointer bits, the capture flop of ``A_DOUT[50]`` moved to the
pin or the margin raised, and a larger driver on the leaf net.

Spare coverage over the two-port SRAMs cannot be met with 40 um halos: the
macro is 219.8 um tall, so its mid-line lies 150.8 um from the nearest row. A
smaller halo on the SRAMs' non-pin edges (about 30 um) would let sets reach
146.8 um; that floorplan change is open.
