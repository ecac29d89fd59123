Comal-ODC integration notes
===========================

``comal_odc`` is a flat digital block in IHP SG13G2 that takes a 24-bit pixel
stream at 74.25 MHz and sends, for each pixel, the drive level and drive width
of its three LCD columns as one 45-bit beat at 100 MHz. It comes as a hard
block with its 96-pad ring, seal ring and metal fill, with seven SRAMs inside
and an empty square at the north-east corner of the core for the analog
monitor. The arithmetic, pipeline and registers are described in the
specification and the interface document.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final routed
database. Each view is read back once by the tool that consumes it.

=====================  ==============================================  ===================
View                   How it is made                                  Read back by
=====================  ==============================================  ===================
GDS                    KLayout streams the final database and adds     DRC and LVS of the
                       the kit's seal ring and our tiled fill          sign-off run
LEF abstract           ``write_abstract_lef``, with each layer that    OpenROAD
                       the block uses blocked over the whole outline
Liberty, 3 corners     ``write_timing_model`` on the functional SDC    OpenSTA
                       and the corner's SPEF, one corner a session,
                       as several mix the forwarded clock's latency.
                       ``out_clk_fwd`` is a plain output of
                       ``out_clk`` in the model
netlist                ``write_verilog`` on the final database         OpenROAD, OpenSTA
netlist with supplies  the same with ``-include_pwr_gnd``              OpenROAD
SPEF, 3 corners        extraction with the kit's rules, with the       OpenSTA
                       capacitance scaled as sign-off does (1.12
                       slow, 1.0 typical, 0.88 fast)
SDC, 3 modes           each mode's SDC read on the final database and  OpenSTA
                       written back, so clocks are propagated and
                       each port budget is a plain number
scan chains            ``tools/scan_chains.py`` traces each chain      checked against
                       through the final database, pad to pad, with    the chain record
                       its lockup latches and flop order               of scan stitching
pinout CSV             ``tools/pinout.py``, one row per pad slot,      compared with
                       from the final database                         ``doc/pinout.csv``
spare-cell map         instance, cell and location of each spare cell
=====================  ==============================================  ===================

The Liberty views carry the block's timing arcs in functional mode. The
test modes are timed from the netlist, the SPEF and the mode's SDC.

Pad ring and pinout
-------------------

The die is 2580 um square. Each edge holds 24 slots of 80 um between two
180 um corner cells, 20 um of I/O filler in the gaps beside the supply pads,
and 140 um on each side for the seal ring and the bond pads, so the edge is
2 x 140 + 2 x 180 + 24 x 80 + 20 = 2580 um. The 70 um bond pad of each slot sits
outside its I/O cell. The ring is larger than the logic needs, so it sets the
die, and the core is 1850 um square (die coordinates 365 to 2215).

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Each edge
carries 20 signal pads and one each of ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS``. Slots are counted south to north on the west and east edges and
west to east on the south and north edges.

=====  ====================================================================
Edge   Slots
=====  ====================================================================
West   W1 to W10 ``pix_data[0:9]``, W11 to W14 supplies, W15 to W24
       ``pix_data[10:19]``
South  S1 to S4 ``pix_data[20:23]``, S5 ``pix_de``, S6 ``pix_vsync``, S7
       ``pix_clk``, S8 ``rst_n``, S9 ``test_mode[0]``, S10 and S11
       supplies, S12 ``core_clk``, S13 and S14 supplies, S15
       ``test_mode[1]``, S16 ``scan_en``, S17 ``out_clk``, S18 to S24
       ``out_data[0:6]``
North  N1 to N9 ``out_data[44:36]``, N10 ``out_valid``, N11 ``out_clk_fwd``,
       N12 to N20 ``out_data[35:27]``, N21 to N24 supplies
East   E1 to E20 ``out_data[7:26]``, E21 to E24 supplies
=====  ====================================================================

The full table below is written by ``tools/pinout.py`` from the final database.
``x_um`` and ``y_um`` give the bond-pad centre from the die's lower left
corner, and the last three columns give the pad's use in functional, scan and
bist mode.

.. csv-table:: Pad slots
   :file: pinout.csv
   :header-rows: 1

Supplies
--------

The block has four supply nets. ``VDD`` and ``VSS`` feed the core, the SRAMs and
the core side of the I/O cells. ``IOVDD`` and ``IOVSS`` feed the pad drivers and
run only in the pad ring, which the I/O cells form by abutment.

=========  =======  ======================  ==================
Net        Nominal  Pad cell                Slots
=========  =======  ======================  ==================
``VDD``    1.2 V    ``sg13g2_IOPadVdd``     W11, S10, N21, E21
``VSS``    0 V      ``sg13g2_IOPadVss``     W12, S11, N22, E22
``IOVDD``  3.3 V    ``sg13g2_IOPadIOVdd``   W13, S13, N23, E23
``IOVSS``  0 V      ``sg13g2_IOPadIOVss``   W14, S14, N24, E24
=========  =======  ======================  ==================

A core ring of 15 um TopMetal1 and TopMetal2 lines lies in the 45 um between the
pads and the core, fed from the four ``VDD`` and four ``VSS`` pads. Straps of
4.8 um on TopMetal1 and TopMetal2 cross the core at a 50 um pitch, Metal5 straps
cross each SRAM onto its Metal4 supply pins, and Metal1 follow-pins run along
the rows. The straps stay below 5 um wide, so TopMetal2 signal wires beside them
need no wide-metal spacing. The drop below assumes each core rail fed at all
four of its pads, so every ``VDD`` and ``VSS`` pad must be bonded. It was
found with ideal supplies at the pads and the workload's current (168.4 mW in
run 26), leaving out the pads' own current, and scaled linearly to 1.25 times
that power. ``IOVDD`` and ``IOVSS`` were not analysed.

=======  =====================  ==============  ======================  ===
Rail     Static drop, workload  At 1.25 times   Limit                   Run
=======  =====================  ==============  ======================  ===
``VDD``  1.11% (13.3 mV)        1.39%           1.6%, 2% at 1.25 times  26
``VSS``  0.74% (8.9 mV)         0.93%           1.6%, 2% at 1.25 times  26
=======  =====================  ==============  ======================  ===

Clocks
------

Each clock enters on an input pad, and the three are mutually
asynchronous. Data crosses between them only through the two asynchronous
FIFOs and three synchronized status bits, and each crossing is bounded by the
core period of 8.333 ns.

============  ===  =====================  ==================================================
Clock         Pad  Frequency              Drives
============  ===  =====================  ==================================================
``core_clk``  S12  120 MHz (8.333 ns)     input FIFO read side, core, memory BIST, output
                                          FIFO write side
``pix_clk``   S7   74.25 MHz (13.468 ns)  input capture, input FIFO write side
``out_clk``   S17  100 MHz (10.0 ns)      output FIFO read side, output registers
============  ===  =====================  ==================================================

``out_clk_fwd`` (N11) is ``out_clk`` sent back out through an output pad. It is
taken from a leaf buffer of the ``out_clk`` tree next to the output registers'
leaves, so it keeps their clock latency, and it carries the same 10 pF load as
the data pads. The receiver samples the bus on the rising edge of
``out_clk_fwd`` that follows the launch.

The budgets below are at the chip's pins, with 1.0 ns input transitions and
10 pF on each output. The pixel bus is ``pix_data``, ``pix_de`` and
``pix_vsync``, and the output bus is ``out_data`` and ``out_valid``. Skew
between the board traces of ``out_clk_fwd`` and the bus must come out of the
receiver's margin.

=====================  ======================  ===================================  =========
Ports                  Reference edge          Requirement                          Run 22
=====================  ======================  ===================================  =========
pixel bus              ``pix_clk`` rising at   inputs change only between 1.0 and   met at
                       its pad                 6.0 ns after the edge, and the next  every
                                               edge samples them                    corner
output bus             ``out_clk_fwd`` rising  4.5 ns setup before the sampling     met at
                       at its pad              edge, 1.0 ns hold after the          every
                                               launching edge                       corner
=====================  ======================  ===================================  =========

The bus is launched on the falling edge of ``out_clk``, and the receiver takes
it on the next rising edge of ``out_clk_fwd``. The forwarded clock leaves
through a chain of delay cells on its own leaf, which centres the bus in the
receiver's window, and no delay cell sits on the bus itself. In run 26 (release
1.4, final layout) the leaf delay was 4.388 ns at the slow corner, 2.752 ns at
the typical one and 1.865 ns at the fast one, and the worst bit had a setup
slack of +1.712, +0.859 and +0.462 ns and a hold slack of +0.375, +1.812 and
+2.569 ns at the slow, typical and fast corners, with 10 pF on every pin. The
receiver sees ``out_clk_fwd`` that much later than ``out_clk``. In ``bist``
mode a clock multiplexer ahead of the pad's driver takes a tap after the sixth
delay cell (3.564, 2.233 and 1.522 ns), and the tester reads the status with a
receive setup of 3.3 ns and a hold of 1.0 ns: in run 26 the worst bit had
+1.311, +0.727 and +0.503 ns of setup and +0.386, +1.523 and +2.092 ns of hold
at the slow, typical and fast corners.

In ``scan`` and ``bist`` mode, clock multiplexers at the roots of the pixel and
output trees switch both to ``core_clk``, so ``core_clk`` drives all three trees
and ``out_clk_fwd``. ``pix_clk`` and ``out_clk`` are then unused.

Reset
-----

``rst_n`` (S8) is active low and asynchronous. It must stay low for at least
50 ns, which is longer than three cycles of ``pix_clk``, the slowest functional
clock. Each clock domain has a two-flop reset synchronizer. Reset is
asserted in all domains at once without a clock, and each domain leaves reset
at the second rising edge of its own clock after ``rst_n`` rises. ``test_mode``
must change only while ``rst_n`` is low. A domain whose clock is stopped stays
in reset while the others run, which is how one domain is reset alone.

==========  ======================================  ====================================
Domain      What it does                            What the other domains see
==========  ======================================  ====================================
core        empties the pipeline, sets the          the pixel domain accepts no word,
            configuration to its reset values,      and the output domain keeps
            and after release sweeps the state      ``out_valid`` low
            SRAMs for 512 cycles before it
            reports ready
pixel       clears its capture registers, and       the core finds its input empty and
            after release waits for core ready      sends nothing
            and then for ``pix_vsync``
output      holds ``out_valid`` low and             the core keeps processing and
            ``out_data`` at 0                       writing state, but writes no lane
                                                    word until the output domain is
                                                    ready
==========  ======================================  ====================================

A reset in mid-traffic loses the words in flight, and the first pixel taken
after a reset is the first pixel of a frame. The details are in the
specification, section "Resets".

Configuration
-------------

The block is configured over the pixel bus during vertical blanking. A word
with ``pix_de`` and ``pix_vsync`` both high is a configuration word, and its
opcode selects an address or writes data into the registers, the gamma tables,
the position records or the state tables. The gamma and position tables are not
cleared by any reset, so they must be written after power-up before the first
frame. The word format, the register map and the sender's timing rules are in
the interface document, sections "Configuration words", "Registers" and "Pixel
bus".

Scan
----

``test_mode[1:0]`` (S15 and S9) is a static strap.

=============  ========  ============================================
``test_mode``  Mode      Clocks
=============  ========  ============================================
00 or 11       ``func``  all three at speed
01             ``scan``  ``core_clk`` on all trees, 20 MHz shift
10             ``bist``  ``core_clk`` on all trees, 120 MHz
=============  ========  ============================================

Every flop except the first stage of each synchronizer is a scan flop, and the
flops form eight chains. Chain ``i`` starts at the ``pix_data[i]`` pad, runs
through the pixel tree, the core tree and the output tree, and ends on the
``out_data[i]`` pad. A negative-level lockup latch sits at each change of tree,
and one more before the falling-edge registers at the end of the chain. In
``scan`` mode the reset synchronizers are bypassed, so ``rst_n`` clears every
flop that has a reset directly. The outputs other than
``out_data[7:0]`` keep their functional meaning.

======  ==============================  ==============================
Chain   Scan in                         Scan out
======  ==============================  ==============================
0 to 6  ``pix_data[0:6]`` (W1 to W7)    ``out_data[0:6]`` (S18 to S24)
7       ``pix_data[7]`` (W8)            ``out_data[7]`` (E1)
======  ==============================  ==============================

``scan_en`` (S16) high shifts and low captures. The shift is timed at 20 MHz
(50 ns) on ``core_clk``, with the scan inputs changing 1.0 to 6.0 ns after the
``core_clk`` edge at its pad and the scan outputs timed to ``out_clk_fwd`` with
the functional 4.5 ns setup and 1.0 ns hold. Capture with all trees on
``core_clk`` is covered by the bist-mode timing at 8.333 ns. The scan chain
description in the hand-off lists each chain's flops and latches in shift
order, starting at the scan-in end.

=============================================================  ==========  ===
Figure                                                         Value       Run
=============================================================  ==========  ===
flops per chain                                                739 or 740  22
lockup latches                                                 24          22
shift simulation of the final netlist, 128 bits per chain      pass        22
=============================================================  ==========  ===

Memory BIST
-----------

The memory BIST runs March C- on port A of all seven SRAMs and then on port B
of the three state SRAMs, each with a solid and a checkerboard background. To
start it, hold ``rst_n`` low, set ``test_mode`` to 10, run
``core_clk`` at up to 120 MHz and release ``rst_n``. The controller starts when
the core leaves reset. The status appears on ``out_data[8:0]``, is sticky, and
holds once ``done`` has risen.

==================  ===================================
Pin                 Meaning
==================  ===================================
``out_data[0]``     done
``out_data[1]``     pass (done with no fail bit set)
``out_data[2]``     fail, gamma 0
``out_data[3]``     fail, gamma 1
``out_data[4]``     fail, gamma 2
``out_data[5]``     fail, state 0
``out_data[6]``     fail, state 1
``out_data[7]``     fail, state 2
``out_data[8]``     fail, position
==================  ===================================

The other outputs keep their functional meaning. The status registers are
clocked by ``core_clk`` through the output tree and timed against
``out_clk_fwd`` with a 3.3 ns receive setup and a 1.0 ns hold. The setup is
shorter than the functional 4.5 ns, because ``out_clk_fwd`` takes a shorter tap
of the delay chain in ``bist`` mode (section "Clocks"). The tester should read
the status as levels after ``done`` has risen.

===========================================  =========================  ===
Figure                                       Value                      Run
===========================================  =========================  ===
clean run, ``rst_n`` release to ``done``     20,486 core cycles         22
                                             (170.7 us at 120 MHz)
stuck-at bit in each of the seven SRAMs      sets only that SRAM's      22
                                             fail bit
===========================================  =========================  ===

Monitor keep-out
----------------

The square from 1915 to 2215 um in both x and y of the die is left for the
analog monitor. It lies in the north-east corner of the core and contains no
cells, rows, wires, power straps or fill on any layer of the block. It is a hard
placement blockage and a routing obstruction on every routing and cut layer, and
the fill stops 1 um outside it. The core ring passes it in the margin to the
north and east. The supply pads take the four slots of the north and east edges
that face the keep-out (N21 to N24 and E21 to E24), so no signal wire of the
block has to enter it. In run 15 the floorplan check found the keep-out free of
cells and wires on the final database.

Open items and known weaknesses
-------------------------------

Release 1.0 is signed off. One ``make signoff`` from a clean checkout of its
commit (run 16) rebuilt the layout of run 15 exactly, and the sign-off command
gives SIGNOFF PASS on it in its plain run and with ``--release``.
The items below are weaknesses of release 1.0 that sign-off does not hold
against the block, with what we measured. Release 1.1 (commit b4446fa) is
signed off: one ``make signoff`` from a clean checkout of it (run 19) gave
SIGNOFF PASS and passed every check of our own. In it the output window in
``func`` is at least +0.358 ns on both sides, every clock-network pin is
within the limits (0.183 ns slow, 0.116 ns typical), the final-netlist BIST
passes with the slow and fast SDF, and setup with the fill extracted is
+0.358 ns. Release 1.2 (commit 379853d) leaves the SRAM address, data and
mask registers out of the reset, so that a reset during a table write cannot
write another entry, and is signed off the same way (run 21). Release 1.3
(commit 0a2a729) places each reset synchronizer by the registers that it
releases, so that slow-corner setup is at least +0.40 ns in ``func`` and
``bist``, and passed the sign-off command the same way (run 22). Its GDS,
though, has three SRAM inputs over the kit's antenna limit when the SRAMs' own
wire is counted and a diode protects a gate only from the layers that join it
(worst 239.4 against 200). Release 1.4 (commit 13547a0) puts a diode at every
SRAM input and at every gate that an SRAM output drives, and is signed off the
same way with that antenna reading added (run 26, worst 199.1). What is still
weak in release 1.4 is listed in the README.

=======================  =========================  ========================================  ===
Item                     Figure                     Cause                                     Run
=======================  =========================  ========================================  ===
output window            39 ps of hold at the fast  The delay chains that meet the 1.0 ns     9
                         corner, 197 ps of setup    hold scale 2.3 times between corners.
                         at the slow one            A half-cycle launch is planned.
clock root transitions   0.70 ns (``core_clk``),    Each clock pad drives an unbuffered net   15
                         0.46 ns (``pix_clk``),     of about 1 mm to its root buffer or
                         0.41 ns (``out_clk``) at   clock multiplexer. The sign-off slew
                         the first cell after the   check counts the register and macro
                         pad, slow corner           clock pins of the trees, not these.
memory BIST at speed     no gate-level run with     The final-netlist run puts 0.1 ns on      15
                         routed delays              every flop output and reads no SDF, so
                                                    its at-speed timing rests on the
                                                    bist-mode sign-off timing.
fill and timing          -0.077 ns of setup at the  The metal fill is not in the extracted    15
                         slow corner with the fill  SPEF. Extracted as grounded wires (an
                         grounded, +0.084 ns at     upper bound), it adds 4.4% to the median
                         nominal interconnect       net. Floating fill adds less, by an
                                                    amount not measured.
SRAM fast corner         -55 C against -40 C        The kit has no other fast view of the     15
                                                    SRAMs.
setup margin             +0.114 ns (``func``) and   The coefficient unit's exponent and       15
                         +0.123 ns (``bist``) at    rate product stages. A denser placement
                         the slow corner            read 0.07 ns better at global route.
=======================  =========================  ========================================  ===
