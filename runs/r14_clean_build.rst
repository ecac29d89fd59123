Run 14: make signoff from a clean checkout of 28391f9
=====================================================

Run 14 is ``make signoff`` in a fresh clone of 28391f9 with ``build/`` linked to
an empty folder, started at 08:02. Synthesis, floorplan, placement, clock trees,
global route with repair in every mode and detailed routing ran from that
commit. While it was in detailed routing, run 10's sign-off (below) showed
transition and port-skew misses that the ECO stage did not yet list, so the
clone was moved forward to 47c35ab and then 0655ece before its ECO stage began.
Those commits change only ``eco.tcl``, ``eco_find.tcl``, the CI bench target and
the README, none of them an input of a stage that had already run.

The routed database missed setup badly, and the ECO stage could not mend it.
The lists of its first round named 23 setup misses::

   setup miss u_core.u_mbist.pass$_DFF_PN0_/D -1.033 ns, not mended here
   setup miss u_core.u_coeff.settle_high_c7[21]$_DFF_PN0_/D -0.600 ns, not mended here
   setup miss u_core.u_mbist.fail[6]$_DFF_PN0_/D -0.582 ns, not mended here
   setup miss u_core.u_coeff.exponent_c5[16]$_DFF_PN0_/D -0.327 ns, not mended here

The BIST pass flag sat behind a ``sg13g2_nor3_1`` that drove 154 fF with a
2.96 ns edge, over its transition limit. The first round's buffer on that
driver took the path to -0.48 ns. The coefficient unit's misses come from weak
cells of the global-route repair on long routed wires (``sg13g2_inv_1`` into
170 fF, ``sg13g2_buf_1`` into 144 fF). The second round's sizing repair changed
eight cells and left ``settle_high_c7[21]`` at -0.600 ns.

.. list-table::
   :header-rows: 1

   * - Lists of the ECO stage
     - Round 1 (routed)
     - Round 2 (after round 1)
   * - Setup misses (worst)
     - 23 (-1.033 ns)
     - 22 (-0.600 ns)
   * - Hold endpoints within 20 ps
     - 9 (pixel inputs, -0.101 ns, behind a clock-mux slew buffer)
     - 1
   * - Load and transition
     - 2 and 3
     - 1 and 1
   * - Clock pins over 130 ps, typical corner
     - 9
     - 2

Run 10, built from the same RTL with the read registers at the SRAM pins,
had met setup at sign-off, so the release flow went back to run 10's
placement, tree and route stages (26cefac) and run 10's routed database went on
as the release database (run 15). Run 14 was stopped before its sign-off step
to leave the machine to run 15's sign-off. It shows that ``make signoff``
builds every stage from a clean checkout through the ECO stage, but its
database is not the release.
