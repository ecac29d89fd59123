Run 13: placement density after the halo change
===============================================

Runs 10 to 12 read about 0.2 ns worse at global route than run 9 in the
coefficient unit (``exponent_c5`` and ``rate_c4``), whatever was done with the
SRAM read registers. One cause that all three share is the placement density.
The placement stage sets it 0.20 above the cells' share of the rows, and the
20 um side halos gave the rows about 5% more area, so the share fell from 37.8%
to 35.3% and the density from 0.58 to 0.55::

   build/run9/4_place.log:Cells take 37.8% of the row area; placement density 0.58
   build/run12/4_place.log:Cells take 35.3% of the row area; placement density 0.55

The placer then spreads the same logic further. Run 13 is run 12 with the
density held at 0.62 (floorplan, synthesis and every other script the same, the
density set in a scratch copy of the placement script):

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 12 (route stage of 28391f9, run 12b)
     - Run 13 (density 0.62)
   * - Worst core endpoint, slow corner alone (ns)
     - -0.473 (``exponent_c5[37]``)
     - -0.399 (``exponent_c5[36]``)
   * - Setup WNS and TNS after repair, two-corner session (ns)
     - -0.564, -14.8
     - -0.059, -0.24
   * - Overflow
     - none
     - none

The denser placement is better by 0.07 ns on the worst path at the slow corner
alone and leaves almost nothing for repair in the flow's own session. It came
too late for the release run, which had reached detailed routing with the
density of 28391f9, so it is not in the committed flow. It is the first change
for the next pass: a density of about 0.62, or the 0.20 margin taken over the
rows that run 9 had.
