Output window: launch edge of the output bus
============================================

The output bus is launched on the rising edge of ``out_clk`` and
``out_clk_fwd`` is the same clock through the same kind of pad. The receiver
wants the data stable from 4.5 ns before to 1.0 ns after each rising edge of
``out_clk_fwd``, so a bit may change only between 1.0 ns and 5.5 ns after that
edge. Without help the data leads the forwarded clock, so a delay chain ahead of
every output pad moves the change past the 1.0 ns hold. We read the output
paths of run 9 (final database, ``func`` mode, one corner a session with the
scaled extraction, as sign-off reads them) to decide whether to launch the bus
half a cycle away from the capture edge instead.

.. list-table::
   :header-rows: 1

   * - Figure, 44 timed outputs
     - Fast corner
     - Slow corner
   * - Delay chain ahead of the pad (ns)
     - 1.42 to 1.52
     - 3.40 to 3.67
   * - Hold slack (ns)
     - +0.039 (``out_data[44]``) to +0.138
     - +2.087 to +2.359
   * - Setup slack (ns)
     - +3.091 to +3.253
     - +0.197 (``out_data[15]``) to +0.582
   * - Change after the capture edge, with the chain (ns)
     - 1.04 to 1.14
     - 3.09 to 3.36
   * - Change after the capture edge, without the chain (ns)
     - -0.38
     - -0.31

The chains scale by 2.3 times between the corners, so the window that they
leave is thin at both ends: 39 ps of hold at the fast corner and 197 ps of setup
at the slow one. Without the chains the data leads the forwarded clock by 0.31
to 0.38 ns at both corners. A launch half a cycle (5.0 ns) away from the
capture edge, by an inverted forwarded clock at its pad, would put the change
4.62 to 4.69 ns after the capture edge, which leaves about 3.6 ns of hold and
0.81 ns of setup at every corner, with no chain. In ``bist`` mode the forwarded
clock runs at 8.333 ns, so the change would fall 3.79 to 3.86 ns after the
capture edge. That meets the 1.0 ns hold and the 2.0 ns receive setup that
``bist`` uses, but not a 4.5 ns setup (3.83 ns is the latest change it allows),
so the shift would not restore the full setup in ``bist``.

Decision
--------

Release 1.0 keeps the rising-edge launch and the delay chains. The shift is an
RTL change after freeze that also changes the bench's check of ``out_clk_fwd``,
the generated clock in every SDC, the clock tree at the forwarded clock's pad
and the interface document, and the present scheme meets setup and hold at
every corner. The shift is the first change for the next revision, where it
widens the smaller of the two margins from 39 ps to about 0.8 ns.

The figures were read with a probe script on run 9's database that is not
committed. They were not read again on the release database (run 15), whose
output setup and hold pass at every corner in sign-off.
