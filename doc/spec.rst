Comal-ODC specification
=======================

Comal-ODC sits between a panel's timing controller and its column drivers. On a
large panel the gate-line delay shortens the charging time of the far columns,
and each column starts a line from the voltage that the previous line left on
it. For every subpixel column the chip works out the drive amplitude and the
drive width that bring the column to its target voltage in the time that is
left, and it remembers the voltage that the column actually reached.

One chip serves 960 pixels (2880 columns). A 1920-wide panel uses two chips. The
timing controller gives each chip its own point-to-point bus that carries the
chip's half of every line (a 148.5 MHz 1080p60 line split into two 74.25 MHz
halves) and the chip's own configuration. A configured column offset tells the
chip where its first column sits on the panel.

The chip is one flat level, ``comal_odc``, in IHP SG13G2 with its pad ring. The
target is 120 MHz at the slow corner (1.08 V, 125 C) and seven SRAMs. The
planned size of about 31,000 cells is corrected to about 51,500 logic cells at
``NUM_WIDTHS = 3``, because the arithmetic alone needs 22 multipliers of about
1,000 cells each at three widths (see Settling model). The RTL is frozen, and
revision 1.1 changed it for timing margins only (see RTL freeze).

Operation in brief
------------------

Pixels arrive as 24-bit RGB words with DE, VSYNC and a forwarded 74.25 MHz clock.
The pixel domain classifies each word and writes it into an asynchronous input
FIFO. The core reads one word per core cycle and runs three lanes (red, green
and blue) side by side, so it takes one pixel per core cycle: 120 Mpixel/s
against the 74.25 Mpixel/s that the panel needs.

Each lane maps the pixel's code and its inversion polarity to a target voltage
(gamma table), reads the column's last reached voltage (state table), and solves
the first-order settling model for the drive amplitude at each candidate width.
A shared coefficient unit forms the settling coefficients of every width from
the pixel's position record and the line's row band. The lane keeps the
shortest width that the driver can reach, or else the longest width at full
scale, and writes back the voltage that the sent drive reaches.

Each pixel leaves as three 15-bit lane words on a 45-bit bus at 100 MHz with a
forwarded clock, one pixel per beat.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source pad
     - Frequency
     - Logic
   * - ``core_clk``
     - ``core_clk``
     - 120 MHz (8.333 ns)
     - input FIFO read side, core pipeline, configuration, sweep, memory BIST,
       output FIFO write side
   * - ``pix_clk``
     - ``pix_clk``
     - 74.25 MHz (13.468 ns)
     - input capture, classification, input FIFO write side
   * - ``out_clk``
     - ``out_clk``
     - 100 MHz (10.0 ns)
     - output FIFO read side, output registers
   * - ``out_clk_fwd``
     - generated on port ``out_clk_fwd``
     - 100 MHz
     - forwarded with the output bus

The three source clocks are mutually asynchronous. Data crosses only through
the two asynchronous FIFOs (Gray pointers, two-flop synchronizers) and three
synchronized status bits (core ready into the pixel domain, output ready into
the core domain, and the reset releases). Every crossing touches ``core_clk``,
so each crossing path is bounded by 8.333 ns, the shorter of its two periods.
This keeps the bits of a Gray pointer within one change of each other at the
reader.

Each clock pad drives one tree. A clock buffer stands beside each clock pad's
core pin, with repeaters along the channel to the root multiplexers, so that no
pad drives the millimetre of wire to its roots alone (in release 1.0 these nets
reached 0.41 to 0.70 ns of slew at the slow corner). The pixel and output trees
start at clock multiplexers, which switch them to ``core_clk`` in ``scan`` and
``bist`` mode. The core tree has a subtree behind each clock gate (each lane,
the coefficient unit, the configuration registers and the memory BIST). The
output tree has one subtree behind a clock inverter, which clocks the beat
registers on the falling edge of ``out_clk`` (section "Output"). The tree
builder puts at most 8 sinks in a leaf cluster of at most 60 um, because the
library limits every cell to a fanout of 8, and it rebuffers trunks every
100 um with ``sg13g2_buf_16`` at the root.

The tree builder puts each branch buffer at the middle of its loads. Where that
middle lies inside an SRAM band, legalization moves the buffer to the band's
edge, and its wire then crosses the SRAM to the far leaves; a few upper branch
nets also fan out 400 to 700 um in several directions. In run 17 these nets
left 30 leaf-buffer inputs over 185 ps at the slow corner (worst 0.248 ns), and
the memory BIST tree's first buffer drove 16 buffers. Right after the tree
builder, each clock net that is not a pad net, a port register's leaf or the
``out_clk_fwd`` leaf is mended: a net with more than 8 loads is split into
equal groups behind new ``sg13g2_buf_16`` cells; loads over 200 um from their
driver are grouped (all within 150 um of the farthest one) and each group of
two or more gets one ``sg13g2_buf_16`` at its middle; a lone load over 300 um
away gets a repeater halfway. On run 17's placement this took the clock pins
over 150 ps in the placement estimate, before legalization and repair, from
110 to 31: 16 at the output beat registers' clock inverters (up to 0.305 ns,
as before the mending; run 17's final layout had them within the limit) and 15
elsewhere (worst 0.383 to 0.247 ns). Without the mending this estimate reads
0.383 ns at worst where run 17's final layout read 0.248 ns, so it is a
comparison between placements, not a sign-off figure.

The ``out_clk_fwd`` pad hangs on a leaf buffer of its own beside the output
registers' leaves, followed by the leaf delay that centres the output window
(section "Output"). Nothing else is on that leaf, so the delay moves only the
forwarded clock.

Every pin of the clock networks, from each clock pad's core pin through
buffers, inverters, clock gates and multiplexers to the clock pins and to the
core-side input of the ``out_clk_fwd`` pad, must have a slew of at most 150 ps
at the typical corner. Run 8 read 164 ps at the typical corner and 203 ps at
the slow one on the same pin, a ratio of 1.24, so the trees are built to about
185 ps at the slow corner. The pads' outside pins are left to the pad and board
rules, because the clock inputs arrive with a 1.0 ns transition and the
``out_clk_fwd`` pad drives 10 pF. After global route every register, latch,
clock-gate and macro clock pin over 140 ps at the slow corner gets a buffer of
its own, and the ECO stage buffers any that is still over 130 ps at the typical
corner. After release 1.1 the ECO stage also lists every clock buffer input of
the trees over 130 ps at the typical corner and puts a ``sg13g2_buf_16``
repeater halfway from the net's driver (moved out of any macro halo) to drive
that input alone, unless the buffer feeds port registers. Run 18 (f1da433),
without this step, had 4 such inputs over the limits, each at the end of a
branch wire across an SRAM band (0.216 ns slow, 0.177 ns typical). Release 1.1
(b4446fa, run 19) has it: the first ECO round put in 6 repeaters, and every
clock-network pin is within the limits (0.183 ns slow, 0.116 ns typical,
0.095 ns fast, the worst at the ``pix_clk`` pad's core pin at the slow and
typical corners). Such a buffer ahead of a port register would break the 0.5 ns port
skew, so the ECO stage takes those out again. ``make signoff`` reads the slew
at every such pin in every mode at each corner and fails on any pin over its
limit.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode[1:0]``
     - Clocks
     - What runs
   * - ``func``
     - 00 (11 also decodes as functional)
     - all three at speed
     - normal operation
   * - ``scan``
     - 01
     - ``core_clk`` pad drives all three trees, 20 MHz
     - eight scan chains, shift and capture
   * - ``bist``
     - 10
     - ``core_clk`` drives all three trees at 120 MHz
     - March C- on all seven SRAMs

In ``scan`` and ``bist`` the pixel and output clock roots are switched to
``core_clk`` by clock multiplexers in the top level. In ``scan`` the three reset
synchronizers are bypassed, so ``rst_n`` resets every flop directly.
``test_mode`` must change only while ``rst_n`` is low.

Arithmetic formats
------------------

Every quantity is an unsigned integer unless a sign is given. A value written
Qm.n has m integer and n fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit or format
   * - voltage (target, state, drive, reached)
     - 16
     - 1 LSB is 1/65536 of the driver's range
   * - pixel code per lane
     - 8
     - as received
   * - width time ``T_w``
     - 16
     - ns
   * - gate-delay offset ``d``
     - 16
     - ns
   * - settling rate ``k``
     - 16
     - 2^-24 per ns (``k = 2^24 / tau``, with ``tau`` in ns)
   * - rate multiplier ``m``
     - 12
     - Q4.8
   * - effective rate ``r``
     - 16
     - 2^-24 per ns
   * - exponent ``x``
     - 16
     - Q4.12 (``x = t / tau``)
   * - settled fraction ``s``
     - 16
     - Q0.16
   * - gain ``g``
     - 16
     - Q4.12
   * - drive level ``L``
     - 12
     - sent to the driver as ``{code, amplitude}``

The driver's definition of a beat
---------------------------------

The driver drives a column with the voltage ``V_drive = 16 * L + 8`` for the
width ``T_w`` of the sent width index ``w``, where ``L = {code, amplitude}`` is
the 12-bit drive level of the lane word. The driver therefore resolves 4096
levels, and a wanted drive ``A`` in 0 to 65535 is sent as ``L = floor(A / 16)``.
The sent voltage differs from ``A`` by at most 8. For example, a settled column
at ``V_prev = V_t = 32768`` is sent ``L = 2048`` (``code`` 0x80, ``amplitude``
0), which drives 32776.

Settling model
--------------

A column driven with ``V_drive`` for a time ``t`` from ``V_prev`` reaches
``V_prev + (V_drive - V_prev) * s`` with ``s = 1 - exp(-t / tau)``. To reach the
target ``V_t`` at width ``w`` the drive must be
``A_w = V_prev + (V_t - V_prev) * g_w`` with ``g_w = 1 / s_w``. The chip uses
the following exact integer form, which the reference model repeats bit for
bit.

Coefficient unit (one per chip, shared by the three lanes):

1. ``r = min(65535, (k * m) >> 8)``, with ``m`` the rate multiplier of the
   line's row band.
2. For each width ``w``: ``t_w = T_w - d`` if ``T_w > d``, else ``t_w = 0``.
3. ``x_w = min(65535, (t_w * r) >> 12)``.
4. If ``x_w < 256`` (below the first table point, 0.0625) the width is
   unreachable: ``flag_w = 1``, ``s_w = 0``, ``g_w = 65535``. This covers
   ``T_w <= d``.
5. Otherwise ``e`` is the position of the leading one of ``x_w`` (8 to 15),
   ``j = x_w[e-1:e-2]``, the segment is ``i = 4 * (e - 8) + j`` (0 to 31), and
   the fraction is ``f = (x_w << (15 - e)) & 0x1FFF`` (13 bits).
6. ``s_w = S[i] + (((S[i+1] - S[i]) * f) >> 13)`` and
   ``g_w = G[i] + (((G[i+1] - G[i]) * f) >> 13)``, where ``>>`` on a negative
   product is an arithmetic shift (floor).

The tables have 33 points. Point ``i`` (0 to 31) lies at
``X[i] = (4 + i mod 4) << (i div 4 + 6)`` in Q4.12, so the points run from
0.0625 to 14.0 with four segments per octave, and ``X[32] = 65536`` (16.0).
With ``u = X[i] / 4096``:

* ``S[i] = min(65535, round(65536 * (1 - exp(-u))))``
* ``G[i] = min(65535, round(4096 / (1 - exp(-u))))``

``round`` is to nearest with halves away from zero. The values are generated by
``tools/gen_settle_table.py`` into ``rtl/odc_settle_table.v`` and into the
reference model. ``G[0]`` saturates (the exact gain at 0.0625 is 16.5).

Lane, per candidate width:

* ``diff = V_t - V_prev`` (17 bits, signed)
* ``A_w = V_prev + ((diff * g_w) >>> 12)`` (22 bits, signed)
* width ``w`` is reachable when ``flag_w = 0`` and ``0 <= A_w <= 65535``

Width choice: the chosen width ``c`` is the lowest reachable index, with
``A = A_c``. When no width is reachable, ``c = NUM_WIDTHS - 1`` and the drive is
full scale: ``A = 65535`` if ``diff >= 0``, else ``A = 0``. The width times
must not decrease with the index (interface, "Registers"), so the lowest
reachable index is the shortest width.

Sent level and write-back:

* ``L = A >> 4``, ``V_sent = 16 * L + 8``
* ``V_reached = V_prev + (((V_sent - V_prev) * s_c) >>> 16)``

``V_reached`` always lies between ``V_prev`` and ``V_sent``. It is written to
the column's state, so the next line starts from the voltage that the sent
drive reaches and not from the target.

Example (design review finding 3), with the coefficients taken as given rather
than from the tables: ``V_prev = 20000``, ``V_t = 22000``, ``s_0 = 19661``
(0.30) and ``g_0 = 13653`` (3.333). Then ``A_0 = 26666``, ``L = 1666``,
``V_sent = 26664`` and ``V_reached = 21999``. The nearest table point,
``x = 1463``, gives ``s = 19665`` and ``g = 13715``.

Note that ``s`` and ``g`` are interpolated separately, so their product is not
exactly 1. It lies up to 1.1% above 1 (near ``x = 579``) and 3% below 1 at the
first point, where ``G[0]`` saturates. The write-back uses ``s``, so the stored
state follows the settling model even where the chosen drive misses the target
slightly.

When no width is reachable and ``diff`` is 0 the drive is 65535, because the
rule takes ``diff >= 0`` as rising. Such a width has ``s_c = 0``, so the stored
voltage does not change.

``NUM_WIDTHS`` is a parameter of 3 to 5, and the design uses 3. It sets the
number of candidate evaluators per lane and the width time registers. The 3-bit
width index covers every value, and the rate stays one pixel per core cycle.
The value was chosen at the first synthesis as the one nearest the planned
31,000 logic cells (buffers and ties aside): 51,513 cells at 3, 62,087 at 4 and
74,332 at 5 (``runs/``, run 1). The arithmetic needs 3 * (NUM_WIDTHS + 1)
multipliers in the lanes and 3 * NUM_WIDTHS + 1 in the coefficient unit (22 at
3), each of about 1,000 cells, so every value lies above the plan. The counts
come from the RTL before the multipliers were split over two stages.

Polarity, gamma and position
----------------------------

Lane ``l`` (0 red, 1 green, 2 blue) of pixel ``p`` drives panel column
``3 * (offset + p) + l``. Under column inversion its polarity is
``pol = (offset + p + l + f) mod 2``, where ``f`` is the frame term. The target
voltage is ``V_t = gamma_l[{pol, code_l}]``.

The frame term changes at the first pixel of each frame. If a ``FRAME_TERM``
register write arrived since the previous frame started, ``f`` takes the written
bit. Otherwise ``f`` toggles. The first pixel of the frame already uses the new
term. After a core reset ``f`` is 1, so the first frame without a frame word runs
with ``f = 0``.

Each pixel has a 32-bit position record ``{k[15:0], d[15:0]}``. The position
SRAM holds two records per entry, pixel ``p`` at entry ``p >> 1``, in bits
[31:0] for even ``p`` and [63:32] for odd ``p``.

The row band is the number of the 15 band boundaries ``B_0`` to ``B_14`` that
the line count has reached (``line >= B_i``), so it runs from 0 to 15. The line
count is 0 for the first line of a frame and counts up to 2047, where it stays.

The state SRAM of each lane holds two columns per word, pixel ``p`` at word
``p >> 1``, in bits [15:0] for even ``p`` and [31:16] for odd ``p``. Port A reads
and port B writes, with the bit mask selecting the pixel's half.

Pixel input
-----------

The pixel domain samples ``pix_data``, ``pix_de`` and ``pix_vsync`` on the
rising edge of ``pix_clk``, classifies each word (interface document, sections
"Pixel bus" and "Line framing") and writes every configuration word and pixel
into the input FIFO with three flags: configuration, start of frame and start of
line. Words with ``pix_de`` low are not written.

After its reset the pixel domain accepts nothing until the core is ready (out of
reset and done with its state sweep) and it has then sampled ``pix_vsync`` high.
The word sampled in that cycle is already accepted. While the core is not ready
the pixel domain stops accepting at once and waits for ``pix_vsync`` again.

Core pipeline
-------------

Edges are numbered by the stage that they end. Every SRAM input comes from a
register, and every SRAM output goes into a register with no logic between.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - input FIFO read register
   * - C1
     - configuration decode, column and line counts, band boundary compares,
       per-lane polarity, line-length check; SRAM address and write registers
   * - C2
     - SRAM inputs stable; gamma (3), state port A (3) and position (1) sample
       at the end of C2; row band counted
   * - C3
     - SRAM read access; read data captured straight from the SRAM pins; the
       row band's rate multiplier ``m_band`` registered
   * - C4
     - partial products of both records' rates with ``m_band[11:6]`` and
       ``m_band[5:0]``, and both records' effective times ``t_w``; in each lane
       the pixel's half of the state word and ``diff = V_t - V_prev``
   * - C5
     - rate sums and saturation, then the pixel's record select, giving ``r``
       and ``t_w``
   * - C6
     - exponent partial products ``t_w * r[15:8]`` and ``t_w * r[7:0]``
   * - C7
     - exponent sums and saturation, giving ``x_w``
   * - C8
     - segment, fraction, table values and unreachable flags
   * - C9
     - interpolation partial products, with the fraction split into
       ``f[12:7]`` and ``f[6:0]``
   * - C10
     - interpolation sums, floor shift and unreachable values; coefficients
       registered, one copy per lane
   * - C11
     - candidate partial products ``diff * g[15:8]`` and ``diff * g[7:0]``
   * - C12
     - candidate drives ``A_w``
   * - C13
     - width choice: range compares, shortest reachable else longest at full
       scale, select; the lane word ``{A[15:4], c}`` is this register
   * - C14
     - ``V_sent - V_prev`` and the write-back partial products on ``s_c[15:8]``
       and ``s_c[7:0]``; output FIFO write
   * - C15
     - reached voltage; state port B address, data and mask registers
   * - C16
     - state port B write at the end of C16

Each multiplication is split over two stages, because a 17 by 16 bit product
with its sum does not fit one 8.333 ns cycle at the slow corner once placed. The
split is exact: the floor shift and the saturation are applied to the full sum
only. In release 1.0 the rate product (C4) and the exponent product (C5) were
still whole, and they set the slow-corner setup margin (+0.114 ns in ``func``,
+0.123 ns in ``bist`` from ``rate_c4`` to ``exponent_c5``, run 16). Splitting
both adds two stages. The lanes' C4 results wait the two extra cycles in their
delay line, because the coefficients reach the lanes at C10 instead of C8. The
width choice keeps a stage of its own, and the lane word and ``V_sent`` are
wires from its register, so the split adds no latency there.

Nothing stalls. A word enters C0 on every core cycle in which the input FIFO is
not empty and the core is ready. The output FIFO is written at the end of C14,
because the lane word is complete at C13 and the write-back does not change it.

Pixel ``p`` of a line reads its state word at the end of C2 and writes it at the
end of C16, fourteen core cycles later. The design does not forward in-flight
state writes. Three rules for the sender keep every state read behind the write
that it needs (design review finding 10, the second review's case 2 and the
revision 1.1 review's R3):

* the line period (from the first pixel of a line to the first pixel of the
  next) must be at least 32 ``pix_clk`` cycles;
* the last configuration word of a blanking period must come at least 32
  ``pix_clk`` cycles before the next pixel, and the first configuration word
  must come at least 32 ``pix_clk`` cycles after the last pixel;
* no pixel word may follow an ``INIT_VOLTAGE`` write until the sweep that it
  starts has ended and the input FIFO has drained (section "State sweep").

The first two hold at the input FIFO's output only while the FIFO passes words
at the rate they arrive, and they hold there when ``pix_clk`` is no faster than
``core_clk``, since 32 ``pix_clk`` cycles are then at least 32 core cycles. During
a sweep the FIFO stops, and the words queued behind it leave back to back, one
per core cycle. Two lines queued there would reach C0 a few cycles apart, and
the second line would read its state words before the first one writes them.
The third rule therefore keeps every pixel out of the FIFO until it is empty
again. A stream that breaks a rule can return the state word from before a
write of the same word, or undefined data where port A reads and port B writes
one word in the same cycle. The lane word of such a pixel is then undefined,
but the stream and its framing go on. The case generator checks every case
against these rules.

Latency budget
--------------

From the ``pix_clk`` edge that samples a pixel at its pads to the rising edge of
``out_clk_fwd`` at which the receiver samples it:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - FIFO write (one ``pix_clk`` cycle after sampling, 60.2 to 74.25 MHz)
     - 16.6 ns
   * - write pointer synchronizer and read into C0 (three core cycles)
     - 25.0 ns
   * - C0 to the output FIFO write at the end of C14 (fourteen core cycles)
     - 116.7 ns
   * - write pointer synchronizer into the output domain and the falling-edge
       output register (two output cycles)
     - 20.0 ns
   * - the beat itself (one output cycle)
     - 10.0 ns
   * - total
     - 188.3 ns (22.6 core cycles)

The requirement is at most 24 core cycles.

Configuration
-------------

Configuration words ride the pixel bus in vertical blanking. Their format, the
targets, the register map and the rules for the sender are given in the
interface document (sections "Configuration words" and "Registers"). A
register write takes effect for words that follow it in the stream. A gamma or
position write takes the SRAM's slot in C2 in place of a read, so a
single-port SRAM never sees a read and a write together. A state fill travels
down the pipeline and writes port B at the end of C16, the slot that
write-back uses.

State sweep
-----------

After a core reset, and after each ``INIT_VOLTAGE`` write, the core writes
``INIT_VOLTAGE`` into both halves of all 512 words of each state SRAM on port
B, one word per cycle in all three lanes together (512 cycles). A triggered
sweep waits for the pipeline to drain, and the core reads no input word from the
trigger until the sweep ends. Words that arrive meanwhile wait in the 16-entry
input FIFO, and those beyond it are lost.

When the sweep ends, the queued words leave the FIFO back to back, so a pixel
among them would meet the words ahead of it closer than the sender sent them.
The first pixel after an ``INIT_VOLTAGE`` write must therefore reach the FIFO
only once the sweep has ended and the queue is empty. In the worst case the
write takes one ``pix_clk`` cycle (up to 2 core cycles) to enter the FIFO and 3
core cycles in the pointer synchronizer and the read into C0, waits 15 cycles
behind words queued ahead of it, and then 16 cycles for the pipeline to drain
through C16. The sweep takes 512 cycles, and up to 16 queued words then take 16
cycles to leave. That is 564 core cycles (4.70 us) in all, and the sender's rule
is set at 600 core cycles (5.0 us, 372 ``pix_clk`` cycles at 74.25 MHz) from
the ``INIT_VOLTAGE`` write to the next pixel word. A second ``INIT_VOLTAGE``
write waits behind the first sweep in the same way, and the FIFO frees no entry
before the sweep ends (548 cycles in the worst case), so the same 600 cycles
apply to the next ``INIT_VOLTAGE`` write and to the 17th word after the write.
After a reset the pixel domain refuses words until the sweep is done, so the
first word also comes 600 core cycles after the reset is released. The case
generator holds every case to these rules. Gamma and position tables are not
initialised by any reset. The address, data and mask registers in front of
their SRAMs have no reset, so a core reset during a table write lets that write
complete or drops it whole and leaves every other entry as it was. The state
SRAMs need no such care, because the sweep after every core reset rewrites all
their words.

Output
------

Each pixel gives one beat of three 15-bit lane words. The word format and the
bus timing are given in the interface document (section "Output bus").

The beat registers (``out_data`` and ``out_valid``) are clocked on the falling
edge of ``out_clk``, through a clock inverter at the head of their subtree. The
output FIFO's read side stays on the rising edge. Its empty flag and read data
change only at rising edges, so each falling edge registers the word that the
next rising edge pops. The receiver samples on the rising edge of
``out_clk_fwd``, in phase with ``out_clk``, so each beat is launched half a
cycle before the edge that takes it and one whole output cycle earlier than
with a rising-edge register.

The output window follows from the per-bit slacks. Without any leaf delay the
falling-edge launch gives the worst bits a setup slack of -2.37, -1.71 and
-1.29 ns and a hold slack of +4.73, +4.52 and +4.41 ns at the slow, typical and
fast corners (the clock-tree stage of revision 1.1). The bus changes later than
half a cycle after the capture edge because only the launch path sees the
falling edge of the ``out_clk`` input pad, and with the 1.0 ns input transition
that edge takes 1.38 ns at the slow corner against 0.32 ns for the rising one.
A delay ``D`` on the ``out_clk_fwd`` leaf moves the capture edge later, so it
adds about ``0.95 * D`` to setup and takes ``1.05 * D`` from hold (the 5% OCV).
Centring the window would need about 3.65 ns at the slow corner and 2.9 ns at
the fast one, a ratio of 1.26, while a chain of ``sg13g2_dlygate4sd3_1`` cells
grows 2.33 times from the fast corner to the slow one (0.26 to 0.60 ns a cell).
One chain therefore cannot centre every corner. The flow sizes it where the
fast-corner setup and the slow-corner hold are equal. With six
``sg13g2_dlygate4sd3_1``, one ``sg13g2_dlygate4sd2_1`` and two
``sg13g2_dlygate4sd1_1`` (4.32 ns slow, 2.72 ns typical, 1.86 ns fast) both are
about +0.36 ns, against the target of at least +0.3 ns on every bit at every
corner. A ``sg13g2_buf_8`` after the chain drives the pad's 40 fF. The flow
measures the window for each chain length after the clock trees, each corner
in a session of its own, and inserts the best chain.

In ``bist`` mode the tester reads the status levels on ``out_data[8:0]`` once
done is high, and the bus keeps the 1.0 ns hold to ``out_clk_fwd``. The clocks
run at 8.333 ns, so the falling edge comes 0.83 ns earlier in the cycle than at
10 ns, and with the functional leaf delay every bit would have 0.83 ns less
hold than in ``func`` (-0.495 ns at the slow corner in run 17). The chain grows
2.3 times from the fast corner to the slow one, so no single length keeps the
``bist`` hold at the slow corner and the ``func`` setup at the fast one. A clock
multiplexer ahead of the pad's driver therefore takes the whole chain in
``func`` and ``scan`` and a tap after its sixth cell in ``bist``. Its select is
the BIST enable decode of ``test_mode``, so case analysis leaves one timed path
in each mode. The tap is as long as the slow-corner hold allows (3.49 ns,
+0.39 ns of hold), and at the fast corner the same tap gives 1.50 ns, which sets
the receive setup: 3.3 ns is the largest value in 0.1 ns steps that keeps
0.3 ns of setup slack there. These figures are from the clock-tree stage.

The clock-tree stage reports the window with the placement estimate and stops
the flow if a bit has under +0.25 ns there. That estimate is not the sign-off
figure: run 17 read the worst func hold at +0.354 ns there and at +0.343 ns at
sign-off, and the first build of the tap read +0.295 ns there, 34 ps under
what the measured table expected. From the clock-tree stage to sign-off, run
17's output setup grew by +0.114 to +0.185 ns while its hold moved by -0.011 to
+0.020 ns. The chain and the tap are therefore chosen with 0.10 ns added to
each expected setup slack and 0.05 ns taken from each expected hold slack, so
that they are balanced for sign-off and lean to hold after the trees. The +0.3 ns
target is held on the final layout by ``make output-window``, which
``make signoff`` runs in every mode at each corner, each in a session of its
own with that corner's extraction. On run 17, which has no tap, it fails on
the bist hold (-0.495 ns at the slow corner) and on the missing tap mux. In
``scan`` mode the bus keeps the functional 4.5 ns and 1.0 ns against the
forwarded clock, with about 20 ns of slack on each side at 20 MHz.

FIFOs
-----

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entries
     - Word
     - Writer
     - Reader
   * - input
     - 16
     - 27 bits: data, start of line, start of frame, configuration
     - ``pix_clk``
     - ``core_clk``
   * - output
     - 16
     - 45 bits: the three lane words
     - ``core_clk``
     - ``out_clk``

Both FIFOs refuse a write when full, and the word is lost. The pointers
therefore never lap, and a stream that lost words recovers by itself: the input
side at the next frame (the core counts lines from the next start of frame), the
output side at the next line (the driver counts from the next gap of two idle
``out_clk`` cycles). With ``pix_clk`` in its range (interface, "Pixel bus") the
pixels of a line reach the core at most two core cycles apart, which is less
than two ``out_clk`` cycles, and two blank ``pix_clk`` cycles put at least four
core cycles between lines, so the gap marks every line start and only those.
This covers a stopped ``out_clk`` and a ``pix_clk`` above its range, which
breaks the sender's rules. Such a ``pix_clk`` can close the gap between lines
and take the latency past its budget. Above 100 MHz long lines lose lane words
in the output FIFO, and above 120 MHz the input FIFO loses pixels as well.

Resets
------

One pad, ``rst_n``, active low, resets the chip. Each clock domain has its own
reset synchronizer. Reset is asserted in every domain at once, without a clock,
and released in each domain after two rising edges of its own clock. A domain
whose clock is stopped therefore stays in reset while the others run, and that
is how one domain is reset alone.

``rst_n`` must stay low for at least 50 ns (longer than three cycles of the
slowest functional clock, ``pix_clk``). Every flop that the reset clears is
cleared asynchronously, so the pulse only has to outlast the synchronizers'
reset recovery. No pipeline or handshake needs clock cycles to clear. Each domain
leaves reset at the second rising edge of its own clock after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Domain held in reset
     - What it does
     - What the other domains see
   * - core
     - pipeline empty, configuration at its reset values, frame term 1,
       write pointer of the output FIFO and read pointer of the input FIFO at 0;
       after release the core sweeps the state SRAMs (512 cycles) and then
       reports ready
     - the pixel domain accepts no word; the output domain finds its FIFO empty
       and keeps ``out_valid`` low
   * - pixel
     - capture registers and flags cleared, input FIFO write pointer at 0;
       after release it waits for core ready and then for ``pix_vsync``
     - the core finds its input empty and sends nothing
   * - output
     - ``out_valid`` low, ``out_data`` 0, output FIFO read pointer at 0
     - the core processes pixels and writes their state, but writes no lane
       word into the output FIFO until it sees the output domain ready. The
       output domain leaves reset at the second ``out_clk`` edge after
       ``rst_n`` rises, sets its ready flag at the third, and the core sees the
       flag two core edges later

No port accepts a transfer while the logic behind it is in reset: the input
FIFO takes no word while the core or the pixel domain is in reset or the core
runs its sweep after reset, and the core writes nothing into the output FIFO while the output
domain is in reset. A reset in mid-traffic loses the words in flight. The first
pixel that the chip takes after a reset is the first pixel of a frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - gamma 0, 1, 2
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.3
     - target voltage by ``{pol, code}``
   * - state 0, 1, 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - last reached voltage, two columns a word; A reads, B writes
   * - position
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.5 x 191.3
     - two position records per entry

Each macro sits behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied to 1. In each
wrapper a port's ``CLK`` and ``BIST_CLK`` come from one net, because the Liberty
times ``DOUT`` only from ``CLK``. ``BIST_EN`` comes from the static
``test_mode`` decode. The slow-corner clock-to-output is 6.25 ns (512x16),
6.42 ns (512x64) and 6.56 to 6.86 ns (two-port 512x32), so the state read has
about 0.9 ns for wire and skew. The capture flops are placed at the pins, and the
SRAM clock pins must not arrive later than theirs.

Memory BIST
-----------

In ``bist`` mode the memory BIST controller starts when the core reset is
released. One address sequencer drives all seven SRAMs through their BIST ports
with March C-::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

It runs the march twice on port A of every SRAM, first with the solid
background (0 is all zeros) and then with the checkerboard background (0 is
0x5555... on even addresses and 0xAAAA... on odd ones). It then runs both
backgrounds again on port B of the three state SRAMs. Read data is compared one
cycle after the capture register. Each SRAM has a sticky fail bit. Done rises at
the end, and pass is done with no fail bit set. The run takes 4 x 10 x 512
operations plus a few cycles, about 171 us at 120 MHz.

Test
----

Every flop but the synchronizers' first stages is a scan flop. The floorplan
stage swaps each flop for the kit's scan flop of the same drive, and placement
stitches them by location into eight chains, balanced to within one flop (667
or 668 flops each in run 8). Chain ``i`` starts at the ``pix_data[i]`` pad, runs through the
flops of the pixel tree, then the core tree, then the output tree, and ends on
the ``out_data`` register of bit ``i``, which drives the scan-out multiplexer of
that pad. A negative-level lockup latch, gated by the launching flop's clock,
sits at each change of tree, so each chain has two. The beat registers run on
the falling edge, and a rising-edge flop followed by a falling-edge one would
pass its bit on within the same cycle and lose the falling-edge flop's own bit.
The falling-edge registers of a chain therefore sit together at its end, behind
one more lockup latch of the same kind, which holds the last rising-edge bit
through the high phase. The scan outputs then change on the falling edge, like
the functional bus, and keep its budget against ``out_clk_fwd``. ``scan_en`` is free in the
flow and held by case analysis at sign-off. Clock gates use the kit's gate with
a test enable (``sg13g2_slgcp_1``) behind a wrapper, with the test enable high
in ``scan`` mode.

Floorplan
---------

The die is 2580 um square, set by the pad ring: 24 slots of 80 um per edge,
20 um of I/O filler, 180 um corner cells and the 140 um seal-ring and bond-pad
offset on each side. The ring is larger than 53% starting utilization needs
(about 1.35 mm2 of cells and macros against the 3.42 mm2 core), so the ring sets
the die. The core is 1850 um square (die coordinates 365 to 2215), which leaves
45 um inside the pads for the core ring.

The analog monitor keeps die 1915 to 2215 in both x and y. It is a hard
placement blockage and a routing blockage on every layer, with no straps and no
fill.

.. list-table::
   :header-rows: 1

   * - Region (die y, um)
     - Contents
   * - 365 to 415
     - channel for south pad wiring, the clock pads' buffers and the clock
       roots
   * - 415 to 635
     - strip A, pins north: state 0, gamma 0
   * - 635 to 885
     - band A: lane 0 and its output slice
   * - 885 to 1105
     - strip B, pins north: position, state 1, with a channel of at least
       100 um between them
   * - 1105 to 1645
     - band B: coefficient unit over the position pins, lanes 1 and 2, input
       FIFO at the west end
   * - 1645 to 1865
     - strip C, pins south: state 2, gamma 2, gamma 1
   * - 1865 to 2215
     - output slices and the registers for the north pads, configuration, memory
       BIST; monitor keep-out at the east end

The SRAMs keep R0 or MX orientation, with their pins facing the logic that uses
them. Data flows from the west and south-west inputs to the north, east and
south-east outputs.

Each SRAM has a 40 um halo on its pin edge, where the address, data and read
buses escape, and a 20 um halo on its other three edges, which carry no
signal pins. The side halo comes from the spare-set rule below. The middle of a
two-port SRAM is 109.9 um from each long edge, and the centre of a set in the
first row beyond the halo lies about 2 um further out. The spare placement aims
10 um inside the 150 um reach on a 10 um grid of test points, and points between
the grid points lie up to 7.1 um further away, so a side halo ``h`` must satisfy
109.9 + h + 2 + 7.1 <= 140, which gives h <= 21 um. With 40 um on every edge,
the middle of a two-port SRAM was 159 um from the nearest set (run 8). Two
neighbours in a strip stand 120 um apart, so their side halos leave an 80 um
lane of rows between them.

Every SRAM output drives one capture register and nothing else, and the read
leaves under 1 ns at the slow corner. The placer pulls these registers toward
their fanout, and in run 9 it left them up to 300 um from their pins, where one
output drove 69 fF against its 64 fF limit. After global placement each capture
register is moved in line with its pin, just outside the pin-edge halo. The
worst SRAM output then drives 17 fF (run 10). The stage after the capture (the
position record into the rate product) reads worse at global route this way,
but after detailed routing and the ECO stage it met setup at every corner
(runs 10 to 12 compare the choices).

Each reset synchronizer is placed after global placement at the point whose
distance to the farthest register that it releases is least. That point is
the middle of the registers' ranges in x + y and x - y, moved out of any halo
or blockage. The buffers that timing-driven placement left on its reset net
are removed, repair buffers the net again from the new place, and every
driver of the tree is then sized until its output slew at the slow corner is
under 0.25 ns. The output reset synchronizer needs this most. The beat
registers take the falling edge, so their recovery check from it has half a
cycle (4.17 ns in ``bist``), and they lie along the north and east edges.
Its farthest register is then 1.82 mm away, where the placer had left it
2.40 mm away (run 22, placement log).

Spare sets are placed after global placement. A set is a flop, a NAND, a NOR,
an inverter and a mux in one row, with a tie-low and a tie-high cell driving
every input, and the flop held in reset. The sets lie on a grid of about 185 um,
with sets along the keep-out's west and south edges and more beside the macros,
so that no core point outside the keep-out, over the macros included, is more
than 150 um from a set's centre.
Decap cells fill about a tenth of the free row area before detailed routing,
and the rest of the rows get plain fill.

An SRAM input's gate is small (0.20 um2 on an address pin), and the metal
inside the macro already takes up to 41% of its 200 antenna ratio, which
``check_antennas`` does not see. A diode protects a gate only from the layer
that joins it, and the router may join an SRAM input to its driver on a high
layer only. So before global routing every SRAM input gets an
``sg13g2_antennanp`` at the halo edge in line with its pin, and every gate that
an SRAM output drives gets one beside it. That makes 1,496 and 304 diodes.
``tools/antenna_strict.py`` then reads the final GDS with a copy of the kit's
antenna deck in which a diode, or a driver's drain, counts only on the layers
whose wiring already reaches it, with the metal and gates inside the SRAMs.
The copy marks every gate from half the limit, so that its log gives the worst
ratio of a clean layout as well.

The router can still join a diode on a higher layer than the pin. So the final
stage reads every SRAM input with ``check_antennas``, which leaves out the
SRAM's own wire, and an input at 110 or more (55% of the limit) on a layer
that joins no diode gets another diode at the halo edge. Its net is then routed
again, for up to three rounds. The antenna rounds after it lengthen some nets,
and a weak driver of a long net can pass its loads' transition limit, so the
layout is extracted as sign-off does it and each such driver gets a
``sg13g2_buf_8`` beside it, with its nets routed and their antennas repaired
again.

The GDS gets the kit's seal ring with its outer edge on the die edge, and
tiled fill on Activ, GatPoly and Metal1 to TopMetal2 from our own script. Fill
stays 5 um inside the seal ring and 1 um outside the keep-out, and keeps off
the pads and, on Metal1 to Metal4, off the SRAMs. Every layer then lies within
its density rules (run 8: Activ 37.2%, GatPoly 20.9%, metals 39% to 51%).

Pads
~~~~

Each edge has 24 slots: 20 signal pads and one each of ``VDD``, ``VSS``,
``IOVDD`` and ``IOVSS``. An I/O filler of at least 2 um separates each supply
pad from its neighbours.

.. list-table::
   :header-rows: 1

   * - Edge (slot order)
     - Slots
   * - West (south to north)
     - W1 to W10 ``pix_data[0:9]``, W11 to W14 supplies, W15 to W24
       ``pix_data[10:19]``
   * - South (west to east)
     - S1 to S4 ``pix_data[20:23]``, S5 ``pix_de``, S6 ``pix_vsync``, S7
       ``pix_clk``, S8 ``rst_n``, S9 ``test_mode[0]``, S10 ``VDD``, S11 ``VSS``,
       S12 ``core_clk``, S13 ``IOVDD``, S14 ``IOVSS``, S15 ``test_mode[1]``, S16
       ``scan_en``, S17 ``out_clk``, S18 to S24 ``out_data[0:6]``
   * - North (west to east)
     - N1 to N9 ``out_data[44:36]``, N10 ``out_valid``, N11 ``out_clk_fwd``,
       N12 to N20 ``out_data[35:27]``, N21 to N24 supplies
   * - East (south to north)
     - E1 to E20 ``out_data[7:26]``, E21 to E24 supplies

Each lane leaves on the pads nearest its part of the floorplan: red
(``out_data[14:0]``) on the south-east, green on the east and the east end of the
north edge, blue on the north. The supply pads on the north and east edges take the four slots
that face the monitor keep-out, so no signal wire has to enter it. Scan inputs
use ``pix_data[7:0]`` (W1 to W8) and scan outputs ``out_data[7:0]`` (S18 to S24
and E1).

Power
-----

A core ring on TopMetal1 and TopMetal2 lies in the 45 um margin, with
TopMetal1 and TopMetal2 straps over the core, Metal5 straps over every SRAM onto
its Metal4 supply pins, and Metal1 follow-pins. Straps stop at the keep-out.
Where a TopMetal2 line is wider than 5 um, its neighbours keep 5 um from it. The
static drop at the workload's power must stay under 1.6% on each core rail (2%
at 1.25 times that power).

Verification plan
-----------------

The reference model in ``model/`` follows this document bit for bit and gives
the expected beats of every directed case in ``tests/cases/``
(``tools/gen_cases.py``, which also enforces the sender's rules of the interface
document on every case, except the horizontal blanking and the ``pix_clk``
range). ``full_rate`` breaks both on purpose, with every clock at 8.333 ns and
one blank cycle between lines, to measure the core's throughput. ``polarity``
and ``fast_pix`` also run ``pix_clk`` above the range. The top-level testbench,
``tb/comal_odc_tb.sv``, is self-checking and was written from this document and
the interface document. It drives the pixel bus with garbage outside the 1.0 to
6.0 ns input window. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - full-scale codes alternating every line under column inversion, 960
       pixels, SDC periods, no pixel lost; the power workload
   * - ``full_rate``
     - every clock at 8.333 ns; prints ``pixels_per_core_cycle``
   * - ``config``
     - every configuration word and register, dropped pixels, stored state
       against target, far columns with ``d >= T_0``
   * - ``right_chip``
     - column offset 960, then an odd offset
   * - ``polarity``
     - seven frames with and without ``FRAME_TERM``, pixel clock at 10 ns
   * - ``bands``
     - 1080 lines of 4 pixels across every band boundary
   * - ``fill_short``
     - a fill 32 ``pix_clk`` before the first line, lines at the minimum period
   * - ``reset_alone``
     - each domain held in reset by its stopped clock, two-edge releases, the
       sweep of every column, an access in the first cycle after each reset
   * - ``reset_random``
     - minimum-length resets alone and together, from random traffic, at every
       cycle of a crossing and of a fill
   * - ``stop_out_clk``
     - output clock stopped mid-line, words lost in order, later lines exact
   * - ``fast_pix``
     - pixel clock above the core's, no lock-up; 2100 one-pixel lines
   * - ``bist``
     - March C- to done and pass, after a scan-mode functional segment

Every run prints ``latency_core_cycles``, its worst pixel from the sampling
``pix_clk`` edge to the ``out_clk_fwd`` rising edge at which the receiver
samples it. ``tests/four_state`` runs the RTL in Icarus from unknown state and
fails if an output is unknown after reset. ``tests/reset_write`` resets the chip
at six phases in each of C1, C2 and C3 of a gamma write and of a position write,
and fails if an SRAM's address, data or mask input moves as ``rst_n`` falls
while its enable is high, or if any other table entry changes.

A second bench, ``tests/sparse/sparse_tb.sv``, replays the ``sparse`` case:
one-pixel lines and single state fills of column 0, each followed 32 or more
``pix_clk`` cycles later by a pixel of that column. Every token then passes
the lane pipeline alone, so a lane whose clock gate stops with a token still
inside shows as a late or missing beat or as a pixel that misses its fill.
The bench compares every beat, fails on a latency over 24 core cycles, and
runs under the sign-off command's coverage and mutants checks. In CI
``tests/bist_netlist/run.sh`` also runs the memory BIST on the RTL, clean and
with a stuck-at bit in each SRAM. ``tests/faults/`` holds one-line faults that
passed every earlier test, and the sign-off command's ``faults`` check plants
each in a copy of the project and requires the named test to fail.

The final layout gets these checks of our own, besides the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``tools/scan_shift.py``
     - a pattern shifted through any of the eight chains of the netlist comes
       out changed
   * - ``tests/bist_netlist/run.sh``
     - the memory BIST of the final netlist does not pass in Icarus, or does not
       fail on the one SRAM with a stuck-at bit, with flop delays alone and with
       the SDF of the final layout at the slow and at the fast corner
   * - ``flow/scripts/clock_slew.tcl``
     - a clock-network pin has a slew over 150 ps at the typical or fast corner,
       or over 185 ps at the slow corner, in any mode
   * - ``tools/setup_margin.py``
     - slow-corner setup with the final extraction is below +0.40 ns in
       ``func`` or ``bist``
   * - fill timing
     - slow-corner setup with the fill extracted is below 0 ns in any mode
   * - output window (``flow/scripts/output_window.tcl``, step ``final``)
     - an ``out_data`` or ``out_valid`` bit has under +0.3 ns of setup or hold
       slack to ``out_clk_fwd`` at any corner in any mode with the final
       extraction, the bist tap mux is missing or times the wrong input, or a
       pin of the forwarded leaf is over its slew limit
   * - ``tools/antenna_strict.py``
     - a gate in the final GDS, SRAMs included, has a cumulative metal or via
       ratio at or above the kit's limit (200 for metal, 20 for vias) from the
       wiring that joins it to no diode yet
   * - ``tools/check_spares.py``
     - a point of the core outside the keep-out lies more than 150 um from a
       complete spare set
   * - ``tools/check_decap.py``
     - decap covers less than 5% of the free row area
   * - ``tools/check_tm2_spacing.py``
     - two TopMetal2 lines, one wider than 5 um, run side by side for over 50 um
       less than 5 um apart
   * - ``flow/scripts/check_floorplan.py``
     - utilization, the keep-out, pin sides, macro orientation, chains or the
       routing layers differ from this document

The clock-network slew check reads every pin from each clock pad's core pin
to the clock pins and the ``out_clk_fwd`` pad's core-side input (section
"Clocks"), in every mode at each corner with that corner's parasitics. The
fill timing check puts the GDS fill back into a copy of the final database as
grounded wires, extracts the slow corner with sign-off's scaling and times every
mode. Grounded fill is an upper bound, because the extraction has no floating
fill, and real fill couples in series and adds less.

RTL freeze
----------

The RTL is frozen as of the commit that scales both records of a position
entry at C4. The last two changes came from routed timing: the row band's rate
multiplier is registered at C3, and the record select follows the rate
products, because either select ahead of the product missed C4. A later RTL
change needs a reason from a report, a review finding or a failing test, and
the design review lists it among the changes to the plan.

Revision 1.1 changes the RTL after freeze for the margins that release 1.0
left (run 16): the rate and exponent products of the coefficient unit are split
over two stages each, and the beat registers take the falling edge of
``out_clk``. The reasons and their review are in the design review's revision
1.1 table. Function, pinout and the interface as seen at the pins are those of
release 1.0.
