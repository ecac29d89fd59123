Run 17: revision 1.1 to the GDS
===============================

Run 17 is the first pass of revision 1.1 through every stage, in the working
tree at commit a11d04f (every stage input as committed there), started with
`make gds` on an existing build folder, so it is not a clean build. It has the
coefficient unit's rate and exponent products split over two stages each, the
falling-edge output launch with the ``out_clk_fwd`` leaf delay, the clock pad
buffers, the ECO stage's setup sizing to +0.42 ns and the Metal2 fill spacing.
It does not have the ``bist`` tap on the forwarded clock's leaf, which came
later (see below).

The clock-tree stage stopped, as its window report is meant to, on the
``bist`` hold at the slow corner, and the run went on from its database::

   output window bist slow: setup +1.473 (out_data[7]) to +1.937 (out_data[30]), hold -0.471 (out_data[12]) to -0.088 (out_data[7]), 44 bits
   Error: output_window.tcl, 291 output window bist slow: 44 failures
   make: *** [Makefile:98: build/comal_odc/5_cts.odb] Error 1

The final GDS of run 17, with seal ring and fill, is ``layout_r17.png``
(``flow/scripts/layout_png.py`` at 640 pixels).

Core setup at global route
--------------------------

We read the worst endpoints of the global-route database at the slow corner
alone, with the router's parasitics, for release 1.0 (run 16) and for run 17.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global route
     - Run 16
     - Run 17
   * - worst endpoint
     - -0.579 ns, ``rate_multiplier_c3`` to ``rate_c4``
     - -0.309 ns, ``fraction_c8`` to ``settle_high_c9``
   * - 20th endpoint
     - -0.401 ns
     - +0.316 ns
   * - worst 20 by path
     - 16 ``time_c4`` to ``exponent_c5``, 4 ``rate_multiplier_c3`` to
       ``rate_c4``
     - 7 interpolation partial products (``fraction_c8`` to ``*_high_c9``),
       5 exponent partial products (``rate_c5`` to ``exponent_*_c6``), 7 lane
       write-back products (``*_c13`` to ``reach_*_c14``), 1 BIST compare
       (``expect_even`` to ``pass``)

The split removed the two stages that release 1.0's margin rested on. The
worst paths left are all split products of one 16 or 17 bit operand with 6 to
8 bits, which global route reads about 0.6 ns worse than the extraction after
detailed routing. The first trial after the tree (before the record select
moved to C5) had left ``column_c3[0]`` to ``time_c4`` at +0.13 ns, through a
fanout tree on the select and a ripple subtraction, so both records' times are
now formed in C4 and selected in C5.

After detailed routing the ECO stage lists every endpoint under +0.42 ns at the
slow corner in each mode: only three, ``u_mbist.pass`` (-0.185 ns),
``u_mbist.fail[6]`` (+0.091 ns) and ``u_coeff.settle_step_c8[34]`` (+0.376 ns).
Its first round sized two cells up, and the second round found none left.

Sign-off figures
----------------

The sign-off command ran on run 17 with every check but ``drc``, whose deck
takes about 90 minutes and was left for the clean run of the release
(``signoff run signoff/comal_odc.toml --only lock,design,bench,...,goals,faults
--out build/signoff_r17``). Timing, worst endpoint of each mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
     - Output setup slow / typ / fast
     - Output hold slow / typ / fast
   * - func
     - +0.509 / +2.965 / +3.860
     - +0.073 / +0.103 / +0.041
     - +1.702 / +0.858 / +0.469
     - +0.343 / +1.787 / +2.543
   * - scan
     - +4.286 / +5.641 / +6.414
     - +0.075 / +0.103 / +0.037
     - +21.58 / +20.77 / +20.41
     - +20.34 / +21.80 / +22.55
   * - bist (3.7 ns receive setup)
     - +0.484 / +1.750 / +2.337
     - +0.213 / +0.103 / +0.037
     - +1.673 / +0.814 / +0.429
     - **-0.495** / +0.963 / +1.716

Against release 1.0 (run 16), slow-corner setup went from +0.114 to +0.509 ns
in ``func`` and from +0.123 to +0.484 ns in ``bist``, and the output window
from 39 ps of hold and 197 ps of setup to at least +0.343 ns on both sides at
every corner, with no delay cell on the bus. The ``bist`` output hold at the
slow corner fails, as the clock-tree stage predicted::

   fail output_hold/bist/slow_1p08V_125C: -0.49471 ns (at least 0), u_output_if.out_data_q[11]$_DFFE_PN0N_/Q to out_data[11]; 44 of 44 endpoints miss, by 17.33 ns in all

Two more sign-off items failed. The ``clocks`` check holds port registers
within 0.5 ns of their mean arrival in ``bist`` (1.5 ns in ``scan``), and the
falling-edge beat registers now sit 1.1 to 1.7 ns from the pixel port
registers on the same ``core_clk``::

   fail port_skew/bist/slow_1p08V_125C/core_clk: 1.6861 ns (at most 0.5), u_output_if.out_data_q[1]$_DFFE_PN0P_/CLK at 4.531, mean 2.844; 44 of 44 port registers over

They are clocked apart on purpose, so ``signoff/comal_odc.toml`` now lists
them under ``[[timing.offset]]`` with the reason, and ``signoff run ... --only
clocks`` on run 17 then passes (12 of 12 items, "44 listed registers are not
held to the mean arrival"). ``gatesim`` (24 of 24) and ``power`` (5 of 5)
passed as well, and so did ``routing``, ``rtl`` and ``ir`` (VDD 1.10%,
13.2 mV, and VSS 0.77%, 9.2 mV, at the workload). ``lvs``, ``goals``,
``levels`` and ``faults`` had not finished when this record was written. The ``electrical`` check found
one net over its capacitance at the slow corner (``place13984/X``, 310.6 fF
against 300, with the antenna diodes of the final stage) and the root buffer of
the BIST controller's gated clock with a fanout of 16 against 8
(``clkbuf_0_u_core.u_mbist.bist_clk``), in every mode. Neither is repaired in
run 17.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 17
   * - fill timing (``tools/fill_timing.py``), slow corner, grounded fill, 1.12
       scaling
     - PASS: setup +0.302 ns in ``func`` and ``bist``, +2.036 ns in ``scan``
       (release 1.0: -0.077, -0.077, +0.367); fast-corner ``func`` hold +0.034
       ns; nominal capacitance +7.9% in all, median +4.3%
   * - clock-network slew (``tools/clock_slew.py``)
     - FAIL in every mode and corner: 0.248 ns slow, 0.210 ns typical, 0.186 ns
       fast at ``clkbuf_leaf_199_u_core.u_coeff.gated_clk/A`` (30, 26 and 14
       pins over); the pad nets are within the limits
   * - scan shift through the final netlist
     - PASS: 8 chains of 737 or 738 flops, 44 of them on the falling edge, 128
       bits each
   * - four-state, floorplan, spares, decap, TopMetal2 spacing
     - PASS (decap 10.35%)
   * - BIST with the slow-corner and the fast-corner SDF
     - at both corners the clean run gives BIST PASS and each SRAM's stuck-at
       bit sets only its own fail bit, but every run FAILs on the cycle count
       (20485 against the RTL's 20486)

The BIST bench reads the status on the falls of ``out_clk_fwd`` and counts
cycles from a latency that it takes from the first fall during reset. With the
leaf delay that latency is 13.131 ns at the slow corner, more than a core
period, and the falling-edge launch now changes the bus close to those falls,
so the count comes out one short. The status itself is right in all eight
runs. The fast-corner runs give the same picture: the status is right in all eight
runs and every count is 20485. The RTL reference run of the same bench counts
20486, and there the falling-edge register changes the bus exactly at the fall
of ``out_clk_fwd`` that the bench reads, so the two counts differ by the edge
that the bench reads on, not by the BIST. The bench has to read on the rising
edge of ``out_clk_fwd``, as the receiver does. The zero-delay BIST run was not
made on run 17.

What is open after run 17
-------------------------

* ``bist`` output hold at the slow corner (-0.495 ns). A tap on the leaf, a
  clock mux ahead of the pad driver that takes the chain after its sixth cell
  in ``bist`` (select: the BIST enable decode of ``test_mode``), was built after
  run 17 and checked at the clock-tree stage only, in a build of its own:
  ``bist`` hold +0.386 / +1.500 / +2.059 ns and setup +1.091 / +0.571 / +0.383 ns
  with a 3.3 ns receive setup (slow / typical / fast), and ``func`` hold
  +0.306 ns at the slow corner. It is in the flow from the commit after this
  record, with the 3.3 ns receive setup in the ``bist`` constraints, and has
  not been routed. Its report step was seen to fail with the whole chain on
  the tap (``bist`` hold -0.508 ns at the slow corner).
* The clock-network slew inside the trees (0.248 ns at the slow corner, on
  long leaf nets of the coefficient unit's gated tree across the position
  SRAM's band). A repair of long clock nets at global route halved the worst
  slew in a trial (0.445 to 0.273 ns at global route) but still left 11 pins
  over, and it cost setup on one lane's candidate clock. It is not in the flow.
* The ``electrical`` misses above and the BIST bench's cycle count.
* ``drc`` was not run on run 17.
