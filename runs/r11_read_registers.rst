Runs 10 to 12: SRAM read registers at their pins
================================================

Run 8 missed one electrical limit: the position SRAM's ``A_DOUT[50]`` drove
66.83 fF against its 64 fF. Reading every SRAM output of run 9 showed the
cause. The placer leaves each read data register near the logic that it feeds,
up to 300 um from its pin, and five outputs of run 9 were over 60 fF::

   u_core.u_position.u_sram/A_DOUT[18]   69.13 fF   limit 64.00 fF   298.6 um
   u_core.u_position.u_sram/A_DOUT[29]   66.21 fF   limit 64.00 fF   271.6 um
   u_core.u_position.u_sram/A_DOUT[27]   62.47 fF   limit 64.00 fF   271.4 um

Runs 10 and 11 (frozen RTL, 20 um side halos) moved the registers back after
global placement: run 10 right to the pins, just outside the pin-edge halo, and
run 11 to at most 60 um from the pin across the edge and 60 um beyond the
halo. At global route both read the stage after the read worse. The
position record goes straight into the rate product (C3 to C4), and the rate
product into the exponent (C4 to C5). With the registers at the pins, the
product's logic was pulled apart between the SRAM edge and the rest of the
coefficient unit, and its outputs drove long wires to their fanout. The worst
core paths at global route, read at the slow corner alone with the functional
SDC:

.. list-table::
   :header-rows: 1

   * - Run
     - Read registers
     - Worst core endpoint at global route
     - Slack (ns)
   * - 9
     - where the placer left them
     - ``u_mbist.pass`` (then ``settle_high_c7``, ``rate_c4``)
     - -0.401 (-0.297, -0.236)
   * - 10
     - at the pins
     - ``u_coeff.rate_c4[13]``
     - -0.579
   * - 11
     - within 60 um of the pins
     - ``u_coeff.exponent_c5[21]``
     - -0.612

In run 11 the path starts with ``rate_c4[0]`` driving 168 fF from a
``sg13g2_sdfrbpq_1`` (1.03 ns) into a ``sg13g2_buf_2`` that drives 262 fF
(0.95 ns)::

   2    0.168    1.064    1.034    3.917 ^ u_core.u_coeff.rate_c4[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   8    0.262    0.828    0.945    4.861 ^ fanout19155/X (sg13g2_buf_2)
                                  -0.612   slack (VIOLATED)

Run 12 therefore left the registers where the placer puts them, gave each
SRAM output estimated over 45 fF a buffer at its pin (22 outputs), left the
output ports out of the two-corner repair (they read 3.8 ns setup misses there
only because the session mixes the forwarded clock's latency) and added a
sizing pass after the chain removal. It read best at global route, -0.473 ns.

Global route ranked them the wrong way. After detailed routing, read by the
ECO stage in each mode at each corner alone with the scaled extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup after detailed routing (ns)
     - After the ECO stage
   * - 10 (registers at the pins)
     - -0.108 (``rate_c4[13]``, 4 endpoints)
     - met (the ECO's buffer on ``read_q[58]/Q`` cleared all four); sign-off
       slack passed in every mode at every corner
   * - 14, clean build of 28391f9 (the stages of run 12)
     - -1.033 (``u_mbist.pass``, behind a ``sg13g2_nor3_1`` with a 2.96 ns
       edge), -0.600 (``settle_high_c7[21]``), 23 endpoints
     - -0.600 after the first round (22 endpoints)

In run 14 weak cells of the global-route repair drive long routed wires
(a ``sg13g2_inv_1`` into 170 fF, a ``sg13g2_buf_1`` into 144 fF) on the
coefficient unit's paths. The release flow keeps the placement, tree and route
stages of run 10, and run 10's routed database went on through the ECO stage
as the release database (run 15).

Clock trees of run 10 were also built again three ways on its placement, to
find how to drive the clock pads' long root nets (0.86 to 0.91 ns of slew at
the slow corner into the first tree cell, placement estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew into the first tree cell (ns)
     - ``core_clk`` arrival, 5% to max (ns)
     - Setup after repair (ns)
   * - run 10 as built
     - 0.86 to 0.91
     - 1.92 to 3.33
     - +0.017
   * - buffer at each clock pad, after the tree
     - 0.40 to 0.53
     - 1.80 to 3.20
     - +0.069
   * - the same, and ``repair_clock_nets -max_wire_length 300``
     - not read
     - 1.92 to 3.93
     - -0.113

The pad buffer stayed. ``repair_clock_nets`` put 85 buffers on 42 tree nets
and unbalanced the tree, so it was dropped. A pad buffer placed before the tree
stopped the tree builder on those nets (``CTS-0105 ... already has clock
buffer``), so it goes in after the tree.
