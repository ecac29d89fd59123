Design review
=============

The plan was reviewed before design work against the requirements alone. Each
row below gives a failing case that was shown, how the plan answers it, and the
test or run that covers it. Bench runs are named by their ``+test`` argument
(``design.json``). A later round of cases from reading the plan follows in the
second table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two chips on one shared bus see the same configuration and cannot be
       given different position tables.
     - serious
     - Each chip has its own point-to-point bus with its half line and its own
       configuration. ``COLUMN_OFFSET`` gives the chip's place on the panel.
     - ``right_chip`` (offset 960, then an odd offset), checked against the
       model
   * - 2
     - One polarity per pixel puts green on the wrong side of VCOM, because the
       three columns of a pixel differ in parity, and nothing sets the frame
       phase.
     - serious
     - Per-lane polarity ``(offset + p + l + f) mod 2``, with ``f`` from a
       ``FRAME_TERM`` word in each vertical blanking and toggling per frame
       without one.
     - ``polarity`` (four frames, with and without the word), model check of the
       frame term
   * - 3
     - Writing back the unquantized amplitude stores ``V_t`` while the driver
       receives a quantized level.
     - moderate
     - The state records the voltage that the sent level reaches, in its own
       stage.
     - ``config`` (multi-line columns whose state differs from the target), model
       check of the worked example
   * - 4
     - A width with ``T_w <= d`` has ``s_w = 0``, and a finite table gain makes it
       look reachable, so the column never moves.
     - moderate
     - Such widths, and every ``x_w`` below the first table point, are flagged
       unreachable into the width choice. ``g_w`` saturates.
     - ``config`` (far column with ``d >= T_0``), model check of the flags
   * - 5
     - A row band by shift wraps the last lines of a 1080-line frame to band 0
       or wastes half the bands.
     - moderate
     - Fifteen configured boundaries, band saturating at 15.
     - ``bands`` (1080 lines of 4 pixels, every boundary crossed)
   * - 6
     - Pixels stalled behind a state fill just before the first active line add
       11 cycles and exceed the latency limit.
     - serious
     - Nothing stalls. The forwarding of the plan was later replaced by a
       specified gap between configuration and pixels (second review, case 2).
     - ``fill_short`` (fill 32 ``pix_clk`` before the first line), latency
       figure of every run
   * - 7
     - A run with every clock at 8.333 ns cannot be the power workload, and the
       nominal workload reads only 0.62 pixels per core cycle.
     - serious
     - ``workload`` runs at the SDC periods with full-scale codes alternating
       every line under column inversion and is named in ``[power]``. A separate
       ``full_rate`` run prints the throughput.
     - ``workload``, ``full_rate``
   * - 8
     - A stopped ``out_clk`` lets the core overfill the output FIFO, the Gray
       pointers lap, and the stream stays wrong until reset.
     - serious
     - Both FIFOs refuse a write when full and the word is lost, so pointers never
       lap.
     - ``stop_out_clk``, ``fast_pix``
   * - 9
     - The SRAM Liberty times ``DOUT`` only from ``CLK``, so a late ``BIST_CLK``
       would eat the read margin unseen in ``bist``.
     - moderate
     - ``CLK`` and ``BIST_CLK`` of a port share one net in each wrapper, and
       ``BIST_EN`` is a static decode.
     - ``bist`` run on the RTL; ``bist`` mode timing and the run on the final
       netlist wait for the routed layout
   * - 10
     - A short line period puts a port A read and a port B write on one word in
       one cycle, or reads a stale voltage.
     - moderate
     - A minimum line period of 32 ``pix_clk`` (second review, case 2).
     - ``fill_short`` (4-pixel lines at the minimum period)
   * - 11
     - Band B held most multipliers, five SRAM pin edges and their halos in
       400 um.
     - serious
     - Strip C at the top of its region, band B 540 um tall, halos inside the
       bands.
     - per-region utilization and global-route congestion at placement
       (``runs/``, run 3): band B 50.5%, band A 39.2%, no overflow
   * - 12
     - Supply pads need I/O fillers where they abut other pads, and the core ring
       did not fit.
     - serious
     - Die 2580 um, 20 um of filler per edge, core 365 to 2215, 45 um ring
       margin, keep-out 1915 to 2215.
     - ``flow/scripts/check_floorplan.py`` (pad slots, fillers beside supply
       pads, die and core, keep-out) in CI; DRC of the pad ring at the first GDS
       (not run yet)
   * - 13
     - A crossing bound of one destination period lets Gray pointer bits written
       on successive 8.333 ns edges arrive out of order.
     - serious
     - Every crossing bounded at 8.333 ns.
     - sign-off checks ``sdc`` and ``constrained`` in the early run of CI;
       ``crossings`` waits for the final netlist
   * - 14
     - No spare cell can sit in the monitor keep-out, so coverage of its far
       corner is impossible.
     - moderate
     - Spare coverage is measured outside the keep-out, with sets along its
       edges.
     - spare coverage script (not written yet, with the spare insertion)

The same review also noted that the two-port SRAM read takes 6.56 to 6.86 ns
at the slow corner. The specification gives each macro's figure.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The output word had no defined meaning, so the sent voltage, the
       write-back and the driver could follow different readings. A settled
       column at 32768 could be sent 2184 away from its target.
     - serious
     - The specification defines the beat: ``L = {code, amplitude}`` drives
       ``16 * L + 8``, and ``L = floor(A / 16)``, so the sent voltage is within 8
       of the wanted drive. C11, the write-back and the model use it.
     - model check (settled column gives ``L = 2048``), every directed bench run
   * - 2
     - The planned forwarding compared columns, but the SRAM collides on words.
       A fill of column 1 followed by pixel 0 reads word 0 while port B writes
       it, and a 12-cycle line period does the same on even columns. Below 4
       core cycles the previous voltage is formed after it is needed.
     - serious
     - The forwarding is dropped. The specification requires a line period of
       at least 32 ``pix_clk`` and a gap of 32 ``pix_clk`` between configuration
       words and pixels, both longer than the 12-cycle read-to-write distance.
     - ``fill_short`` (gaps at the minimum), the case generator keeps every case
       within the limits

Changes to the plan since the reviews
-------------------------------------

These changes have not yet had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The output FIFO is written at the end of C12 instead of C14.
     - The lane word is complete at C11 and the write-back does not change it.
       This brings the latency budget from 23.4 to 21.4 core cycles.
     - latency figure of every bench run (21.41 worst)
   * - The state-write forwarding is dropped (second review, case 2).
     - It compared columns where the SRAM collides on words.
     - ``fill_short``, and the case generator's check of the sender's rules
   * - Each multiplication is split over two stages, with the width choice in
       C11.
     - The single-stage products missed the period by up to 3.1 ns at the
       first placement (``runs/``, run 2).
     - the bench runs and the datapath unit test; placed timing in run 3
   * - ``NUM_WIDTHS`` is 3 instead of 4.
     - It is the value nearest the planned cell count (``runs/``, run 1).
     - all cases are generated for three widths
   * - The row band's rate multiplier is registered at C3, a stage ahead of the
       rate product.
     - With the select and the product in one stage, every bit of ``rate_c4``
       missed setup after global routing, by up to 0.86 ns (``runs/``, run 7).
       The change is at RTL freeze, and adds no latency.
     - the bench runs (unchanged latency), placed timing of run 8
   * - The pixel and scan-in budgets count from the clock's edge at its pad.
     - The pixel clock is forwarded with the bus, and sign-off's port check
       counts from the pin edge at pads (``runs/``, run 7).
     - sign-off ``sdc`` and ``slack`` checks of run 8
   * - Both records of a position entry are scaled at C4, and the pixel's
       rate is selected after the products.
     - With the band select gone, the record select ahead of the multiplier
       still missed by 0.26 ns after global routing (``runs/``, run 8). One more
       16 by 12 bit multiplier.
     - the bench runs, routed timing of run 9

Revision 1.1 review
-------------------

Revision 1.1 changes the core pipeline, the output launch edge and the clock
pad nets to widen the margins of release 1.0 (run 16). The change plan was
reviewed like the first plan, against the requirements, the plan and the
released specification, interface document, constraints and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A falling-edge launch alone moves the earliest change of every output
       bit to 4.62 to 4.69 ns after the capture edge, which leaves about 3.6 ns
       of hold. Setup and hold slack together are only 2.3 to 2.9 ns per bit
       at the slow corner (run 9), so setup fails by about 0.3 to 1.0 ns there,
       and by up to 0.3 ns at the fast corner.
     - serious
     - Falling-edge launch, and a delay on the ``out_clk_fwd`` leaf alone,
       sized from the per-bit sums of setup and hold slack at the slow and
       the fast corner (about 0.9 ns fast and 2.0 ns slow). No delay cell on
       the bus.
     - sign-off output setup and hold per bit in ``func`` and ``bist`` at
       every corner, at least +0.3 ns in ``func``; ``make output-window`` on
       the final layout in every mode at each corner (in ``make signoff``);
       the bench
   * - R2
     - The worst ``bist`` path is ``rate_c4`` to ``exponent_c5`` (+0.123 ns),
       the exponent product with its saturation. Reading the position entry a
       cycle earlier frees only the record select and ``T_w - d`` in C4, and
       leaves C5 whole, so setup stays near +0.12 ns.
     - serious
     - The exponent product is split over two stages (partial products on
       ``r[15:8]`` and ``r[7:0]``, then sum and saturation), and the rate
       product too (partial products on the two halves of ``m_band``, then
       sum, saturation and record select). The lanes' C4 results wait two
       more cycles.
     - sign-off slow-corner setup of at least +0.40 ns in ``func`` and
       ``bist``, with the worst 20 paths at global route before and after
   * - R3
     - A stream legal under release 1.0's rules (an ``INIT_VOLTAGE`` write, then
       11 words with two 4-pixel lines 32 ``pix_clk`` apart, all within 512
       core cycles) queues in the input FIFO during the sweep and leaves it
       back to back. Pixel 0 of the second line then reads its state word 9 to
       10 cycles before the first line writes it, and every queued pixel
       exceeds the 24-cycle latency.
     - moderate
     - The sender's rules are derived at the FIFO's output. No pixel word may
       follow an ``INIT_VOLTAGE`` write until the sweep has ended and the
       queue has drained, and the line period and configuration gaps then
       apply as before. The case generator checks every rule.
     - the case generator's rule check, seen to reject the stream above; the
       locked cases
   * - R4
     - A clock-path transition limit of 150 ps fails at the pads' outside
       pins in every mode, because the clock inputs carry a 1.0 ns input
       transition and the ``out_clk_fwd`` pad into 10 pF has a 1.7 to 3.7 ns
       transition.
     - moderate
     - The limit is applied from each clock pad's core pin through the trees
       to the ``out_clk_fwd`` pad's core-side input. The pads' outside pins
       stay with the pad and board rules.
     - clock-network slew script in ``make signoff`` at every corner and
       mode, seen to fail once
   * - R5
     - A falling-edge register that replaces the rising-edge one presents each
       beat one whole output cycle earlier, not half a cycle, and a falling
       stage added behind the rising register adds nothing. One added core
       stage gives 21.2 cycles and two give 22.2.
     - moderate
     - The latency table is recomputed for two added core stages and the
       falling-edge output register.
     - latency figure of every bench run, at most 24
   * - R6
     - An SDF written by OpenSTA carries timing checks that Icarus does not
       support, with a warning each, which the BIST script takes as a
       failure. Flat escaped instance names with dots do not resolve in an
       annotation of the whole design.
     - moderate
     - The SDF is written without timing checks and annotated one instance
       per call, the SRAMs' clock-to-output arcs included.
     - final-netlist BIST with the slow and the fast SDF, clean and with a
       stuck-at bit in each SRAM

Changes after release 1.1
-------------------------

These changes have not had a review of their own. The second is a layout
change in release 1.3, the third one in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The address, data and mask registers in front of the gamma and
       position SRAMs have no reset. The enables keep theirs.
     - A reset during a table write cleared them together with the enables.
       With the reset tree's skew the SRAM could take its enables with a
       partly cleared address or data and write another entry of a table that
       no reset initialises.
     - ``tests/reset_write``, which fails on the release 1.1 RTL
   * - Each reset synchronizer is placed at the point nearest its farthest
       released register, its reset net is buffered again from there, and the
       tree's drivers are sized to 0.25 ns of slew at the slow corner.
     - The placer left the output reset synchronizer 2.4 mm from the farthest
       beat register, and the beat registers' recovery check in ``bist``
       (half a cycle) came to +0.313 ns, under the +0.40 ns target.
     - ``make setup-margin`` in ``make signoff``, which fails on release 1.2's
       layout
   * - Every SRAM input gets a diode at the halo edge and every gate that an
       SRAM output drives gets one beside it, before global routing. The final
       stage adds another at an SRAM input still at 110 or more in
       ``check_antennas``, and buffers a driver that the antenna rounds push
       over its slew limit.
     - The sign-off command's antenna check reads each SRAM with no wire
       inside and counts any driver as protection. Read with the SRAMs' wire
       and with a diode counted only from the layers that join it, release
       1.3's GDS had three SRAM inputs over the limit of 200.
     - ``make antenna-strict`` in ``make signoff``, which fails on release
       1.3's GDS
