Run 15: the release database
============================

Run 15 is run 10's routed database (frozen RTL, placement, trees and routing
of the release flow, 26cefac) taken on through the ECO stage, the final stage,
the GDS with seal ring and fill, the hand-off views and the whole sign-off
run. The stages after detailed routing ran from the scripts of 26cefac by the
Makefile's recipes in a build folder of their own (``build/release2``), and
sign-off ran on it with ``-D build=build/release2``, once plainly and once with
``--release``. It is not the product of one ``make signoff`` from a clean
checkout: run 10 was built in the working tree while the scripts were being
written, and the clean build of the time (run 14) used the route stage of
28391f9, which missed setup. Run 16 (``r16_clean_signoff.rst``), one ``make
signoff`` from a clean checkout of the release commit, later rebuilt this
layout exactly.

Sign-off on run 15, with ``--release``::

   PASS  electrical   28 of 28 items passed, 272 s
   PASS  slack        60 of 60 items passed, 287 s
   PASS  clocks       18 of 18 items passed, 447 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  lvs          22 of 22 items passed, 2491 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comal_odc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The plain run (without ``--release``) also runs the kit's extra DRC rules, and
passed with the same figures::

   PASS  drc          3 of 3 items passed, 5499 s
   SIGNOFF PASS comal_odc: 30 passed; not applicable: frozen, rebuilt, levels, faults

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

Power on the workload is 162.9 mW (89.6 mW in the pads, 16.7 mW in the SRAMs,
25.3 mW in the clock trees). The static drop is 1.05% on ``VDD`` and 0.71% on
``VSS``. Cell area is 0.963 mm2 (49.9% of the core), 52,781 logic cells and
64,461 placed cells. The figures come from the ``--record`` runs on run 15,
whose slack, power and drop lines are those of the sign-off runs.

Misses of run 8, by class
-------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 8 (sign-off)
     - Cause and fix
     - Run 15 (sign-off)
   * - Hold, ``scan`` and ``bist``, fast corner
     - -0.008 ns, 3 Gray pointer bits of the input FIFO into their
       synchronizer
     - Test-mode hold repair ran only on placement estimates. It now also
       runs after global route in each test mode with the sign-off
       capacitance scaling and a 0.05 ns margin (5 and 3 buffers in run 10),
       and the ECO stage reads every mode at every corner alone.
     - +0.042 ns at the fast corner in ``scan`` and ``bist`` (``u_lane_1.settle_c9[5]`` to ``settle_copy_c8[125]/SCD``), +0.115 and +0.184 ns at the slow corner
   * - SRAM output load
     - 66.83 fF against 64 fF (``u_position`` ``A_DOUT[50]``)
     - Capture registers up to 300 um from their pins. They now go to their
       pins after global placement. ``flow/scripts/sram_loads.tcl`` reads
       all 304 outputs on the final layout.
     - worst 16.91 fF (``u_state_1`` ``A_DOUT[21]``), mean 10.66 fF, none
       over; ``electrical`` 28 of 28 items PASS
   * - Clock-pin slew, typical corner
     - 164 ps against 150 ps (``u_lane_0.unreachable_c9[2]/CLK``, a register
       hung on a trunk net 330 um from its driver)
     - After global route, 7 clock pins over 140 ps at the slow corner got a
       buffer of their own (up to 254 ps). The ECO stage buffered 3 buffer
       inputs over 130 ps at the typical corner and took out the two ahead
       of port registers.
     - 92.8 ps worst at the typical corner (``out_data_q[43]/CLK``), 0 of 5378 pins over in every mode; ``bist`` port skew 0.429 ns against 0.5; ``clocks`` 18 of 18 PASS
   * - Spare coverage
     - 159.0 um over the middle of the two-port SRAMs
     - 20 um side halos (derived in the specification), sets placed up to
       8 um inside the reach over the macros, 218 sets.
     - 145.7 um worst over the macros, 131.0 um off them, PASS

The ECO stage on run 10's routed database, first round::

   ECO list: 0 hold
   ECO list: 4 setup
   ECO list: 1 load
   ECO list: 4 slew
   ECO list: 3 clock_slew
   port register clock buffer clkslew_720136 taken out
   port register clock buffer clkslew_620135 taken out
   load or slew u_core.u_position.read_q\[58\]$_DFF_PN0_/Q: buffered
   ECO: 8 cells added, 15 nets routed again

The four setup misses (``rate_c4[10]`` to ``[14]``, worst -0.108 ns at the slow
corner) sat behind ``read_q[58]``, which drove 31 fF over its limit across to the
rate product. Its buffer cleared all four, and the second round's lists were
empty in every mode at every corner. The same lists read on the final
database, after the antenna rounds and fill, were empty too.

Run 10's own sign-off, on its database before this ECO stage had the
transition and port-register classes, had found the two things that the
stage now mends::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_lane_0.state_address_c13[4]$_DFF_PN0_/D 2.685 ns (at most 2.507)
   fail port_skew/bist/slow_1p08V_125C/core_clk: 0.5481 ns (at most 0.5), u_output_if.out_data_q[8]$_DFFE_PN0P_/CLK at 3.061, mean 2.513

Timing margin
-------------

The flow aimed at about +0.1 ns of setup at the slow corner in every mode. The
hand-off stage reads its own views back in OpenSTA, one corner and mode a
session::

   read back slow func setup wns   0.114 tns     0.000  hold wns   0.184 tns     0.000
   read back slow scan setup wns   0.941 tns     0.000  hold wns   0.115 tns     0.000
   read back slow bist setup wns   0.123 tns     0.000  hold wns   0.184 tns     0.000
   read back fast func setup wns   3.059 tns     0.000  hold wns   0.042 tns     0.000

Global route had read the worst core path at -0.579 ns (``rate_c4[13]``,
slow corner alone), which detailed routing and extraction took to -0.108 ns
and the ECO stage to a pass. The paths before and after are in the records of
runs 10 to 13. The denser placement of run 13 reads 0.07 ns better at global
route and is the next step for margin.

Metal fill
----------

The tiled metal fill of ``gds_finish.py`` is added to the GDS after
extraction, so it is not in the SPEF. Its coupling to the signal wires was not
measured. It is covered only by sign-off's capacitance scaling, 1.12 times the
nominal extraction at the slow corner, against which the slow-corner setup
keeps +0.114 ns. A later measurement on this database with the fill extracted
as grounded wires (``r15_fill_window.rst``) shows that scaling to be the
maximum-RC corner only: with the fill on top, setup misses by 0.077 ns.

What was not run
----------------

The final-netlist BIST runs without the routed delays (0.1 ns on every flop
output, no SDF), so at-speed BIST timing rests on the ``bist``-mode sign-off
timing above. The stricter antenna deck of the kit's notes was not run. The
GDS of the hand-off is a copy of the one sign-off judged and is not read back
by another tool.
