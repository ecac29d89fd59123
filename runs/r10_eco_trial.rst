ECO stage, first trial on run 9
===============================

The ECO stage works on the routed database. ``flow/scripts/extract.tcl``
extracts it at each corner, ``flow/scripts/eco_find.tcl`` reads it in nine
sessions (each mode at each corner alone, as sign-off reads it) and lists hold
endpoints within 20 ps of a miss, setup misses, drivers over their capacitance
limit and register clock pins over 130 ps of slew at the typical corner.
``flow/scripts/eco.tcl`` then puts delay cells ahead of the hold endpoints, a
buffer after each overloaded driver and a buffer ahead of each slow clock pin,
legalizes only the new cells, and routes the touched nets again. It lists setup
misses but does not mend them.

We tried it on run 9's routed database (``6_2_droute.odb``, frozen RTL, before
the flow changes of run 10) in a scratch build. The lists named::

   setup u_core.u_mbist.pass$_DFF_PN0_/D -0.1939            (func, bist; slow)
   hold u_pixel_input.data_q[4]$_DFF_PN0_/D -0.0025         (scan; slow)
   load u_core.u_position.u_sram/A_DOUT[31] -0.0400         (and A_DOUT[30], [29], [18], place14182/X)
   clock_slew u_core.u_coeff.gain_high_c7\[48\]$_DFF_PN0_/CLK 0.2222
   clock_slew u_core.gamma_address_0_c1\[0\]$_DFF_PN0_/CLK 0.1691
   clock_slew u_core.u_position.read_q\[50\]$_DFF_PN0_/CLK 0.1536

The ECO added nine cells and routed 17 nets again in about 22 minutes, most
of it in the detailed router, which ended with no violation::

   ECO: 9 cells added, 17 nets routed again

The same lists on the result:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - Drivers over their capacitance limit
     - 5 (worst 40 fF over)
     - 0
   * - Clock pins over 130 ps at the typical corner
     - 3 (worst 222 ps)
     - 0
   * - Hold endpoints within 20 ps
     - 1 (-0.0025 ns, scan, slow)
     - 2 (-0.0296 ns on ``u_input_fifo.memory[5][26]/SCD``, and the mended
       endpoint at +0.0196 ns), scan, slow
   * - Setup misses
     - 1 (-0.194 ns)
     - 1 (-0.157 ns)

The new scan hold miss came from the routing of the touched nets, so the stage
now runs two rounds, the second on the first one's result. The setup miss is
the memory BIST's pass flag, where a weak gate drives a long wire to the
comparator; the flow's own repair has to reach it before detailed routing.
Clock pins at 222 ps would have failed sign-off's 150 ps limit at the typical
corner, which is why the route stage now buffers such pins after global route
(run 10 found seven, up to 254 ps at the slow corner).
