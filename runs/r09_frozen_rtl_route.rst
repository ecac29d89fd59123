Run 9: the frozen RTL through routing
=====================================

Run 9 is run 8 with the RTL at freeze (b87543a: both rate products at C4, then
the record select) and the route script of bdcc5f4. Its first attempt stopped
in the route stage::

   Removing 66 chained rebuffer cells
   [ERROR GRT-0267] Net net20841 has disconnected segments.
   [WARNING EST-0165] Exception during parasitic update: GRT-0267.

Removing a chain joins nets whose global routes no longer meet, and the
global-route parasitics were still live. Run 8 had removed only 4 cells there
and did not hit it. The chain removal now runs inside an incremental global
route with the placement estimate in force, and the stage was run again from
the clock tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Core setup at global route, repaired (ns)
     - -0.257 (``rate_c4``)
     - -0.295 (lane 1 write-back product, C12)
   * - Slow setup, extracted, flow (ns)
     - +0.138
     - +0.051
   * - Fast hold, extracted, flow (ns)
     - +0.041
     - +0.039
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0
   * - Decap share
     - 10.3%
     - 10.3%

``rate_c4`` no longer appears among the worst paths of run 9. Its worst path at
global route is now the lane's C12 write-back product, and after detailed
routing the flow's own single-corner timing with sign-off's capacitance scaling
meets setup and hold. Run 9 has no GDS and no sign-off run yet, so the figures
of record in the README are run 8's.
