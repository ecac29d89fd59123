Comal-ODC interface
===================

This page gives what is seen at the pins and in the registers of
``comal_odc``. The arithmetic and the pipeline are in the specification
(sections "Settling model" and "Core pipeline").

Ports
-----

Every signal port has its own pad cell. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``pix_data``
     - in
     - 24
     - ``pix_clk`` rising, input delay 1.0 to 6.0 ns
     - pixel or configuration word; [7:0] red, [15:8] green, [23:16] blue
   * - ``pix_de``
     - in
     - 1
     - as ``pix_data``
     - word valid
   * - ``pix_vsync``
     - in
     - 1
     - as ``pix_data``
     - vertical blanking; with ``pix_de`` marks a configuration word
   * - ``pix_clk``
     - in
     - 1
     - 60.2 to 74.25 MHz
     - forwarded pixel clock
   * - ``core_clk``
     - in
     - 1
     - 120 MHz (20 MHz in ``scan``)
     - core clock, and every tree in ``scan`` and ``bist``
   * - ``out_clk``
     - in
     - 1
     - 100 MHz
     - output clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous, low for at least 50 ns
     - chip reset
   * - ``test_mode``
     - in
     - 2
     - static, changed only while ``rst_n`` is low
     - 00 or 11 ``func``, 01 ``scan``, 10 ``bist``
   * - ``scan_en``
     - in
     - 1
     - ``core_clk`` in ``scan``
     - scan shift enable
   * - ``out_data``
     - out
     - 45
     - launched on ``out_clk`` falling; 4.5 ns setup and 1.0 ns hold at the
       receiver to ``out_clk_fwd``; 10 pF
     - three lane words, red in [14:0]
   * - ``out_valid``
     - out
     - 1
     - as ``out_data``
     - beat valid
   * - ``out_clk_fwd``
     - out
     - 1
     - ``out_clk`` through an output pad; 10 pF
     - forwarded output clock

Pixel bus
---------

The bus is sampled on every rising edge of ``pix_clk``.

.. list-table::
   :header-rows: 1

   * - ``pix_de``
     - ``pix_vsync``
     - Word
   * - 0
     - x
     - none
   * - 1
     - 0
     - pixel
   * - 1
     - 1
     - configuration

The bus needs no horizontal sync: line and frame starts follow from ``pix_de``
and ``pix_vsync`` (section "Line framing").

Timing rules for the sender:

.. list-table::
   :header-rows: 1

   * - Rule
     - Minimum
   * - line period (first pixel to first pixel)
     - 32 ``pix_clk`` cycles
   * - horizontal blanking (cycles without a pixel between the last pixel of
       a line and the first of the next)
     - 2 ``pix_clk`` cycles
   * - last pixel to first configuration word
     - 32 ``pix_clk`` cycles
   * - last configuration word to next pixel
     - 32 ``pix_clk`` cycles
   * - ``INIT_VOLTAGE`` write to the 17th word after it
     - 600 core cycles (372 ``pix_clk`` cycles at 74.25 MHz)
   * - ``INIT_VOLTAGE`` write to the next pixel or the next ``INIT_VOLTAGE``
       write
     - 600 core cycles (372 ``pix_clk`` cycles at 74.25 MHz)
   * - reset release to the first word
     - 600 core cycles, and the first pixel follows a sample with
       ``pix_vsync`` high
   * - ``pix_clk`` frequency, at most 74.25 MHz
     - 60.2 MHz

Configuration words
-------------------

Configuration words ride the pixel bus in vertical blanking (``pix_de`` and
``pix_vsync`` both high). Each word carries an opcode in bits [23:20].

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 0x1
     - ``SET_ADDRESS``
     - [19:16] target, [15:0] address
     - selects the target and its start address, and drops a half-written
       position record
   * - 0x2
     - ``WRITE_DATA``
     - [15:0] data
     - writes data at the current address, then the address counts up
   * - 0x0, 0x3 to 0xF
     -
     -
     - no effect

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
     - Address bits used
     - Data words per entry
   * - 0
     - registers
     - [5:0] register index
     - 1
   * - 1, 2, 3
     - gamma table of lane 0, 1, 2
     - [8:0] ``{pol, code}``
     - 1 (voltage)
   * - 4
     - position records
     - [9:0] pixel
     - 2 (``d`` first, then ``k``)
   * - 5, 6, 7
     - state of lane 0, 1, 2 (fill)
     - [9:0] pixel
     - 1 (voltage)
   * - 8 to 15
     - none
     -
     - data has no effect

The address is a 10-bit counter. Each target uses its low bits, so the count
wraps inside the target (gamma entry 0x1FF is followed by 0x000, register 0x3F
by 0x00). After a core reset the target and the address are 0. A position
record is stored when its ``k`` word arrives, and the address then counts up
once. The ``d`` word is held until then, and only a ``SET_ADDRESS`` or a core
reset drops it. ``WRITE_DATA`` ignores bits [19:16]. A state fill writes the voltage into the pixel's half of its state word.

For example, to set ``LINE_LENGTH`` to 64 and then write gamma entries 0x100
and 0x101 of lane 1 (polarity 1, codes 0 and 1)::

   0x100000   SET_ADDRESS target 0, register 0x00
   0x200040   WRITE_DATA 64
   0x120100   SET_ADDRESS target 2, entry 0x100
   0x201234   WRITE_DATA 0x1234 to entry 0x100
   0x201300   WRITE_DATA 0x1300 to entry 0x101

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``LINE_LENGTH``
     - 11
     - 960
     - pixels processed per line; 0 and values above 1024 act as 1024
   * - 0x01
     - ``COLUMN_OFFSET``
     - 1 (data bit 0)
     - 0
     - parity of the chip's first pixel on the panel (960 for the right-hand
       chip, so 0)
   * - 0x02
     - ``FRAME_TERM``
     - 1 (data bit 0)
     - 0
     - frame term ``f`` for the next frame
   * - 0x03
     - ``INIT_VOLTAGE``
     - 16
     - 0x8000
     - voltage of the state sweep; a write starts a sweep
   * - 0x10 + i (i = 0 to 14)
     - ``BAND_BOUNDARY_i``
     - 11
     - 68 * (i + 1)
     - first line of band i + 1
   * - 0x20 + b (b = 0 to 15)
     - ``RATE_MULT_b``
     - 12
     - 0x100 (1.0)
     - rate multiplier of row band b, Q4.8
   * - 0x30 + w (w below ``NUM_WIDTHS``)
     - ``WIDTH_TIME_w``
     - 16
     - 1500, 3000, 5000, 8000, 12000
     - drive time of width w in ns; must not decrease with w

Writes to other indices have no effect. There is no read-back path. Registers
keep only the bits in the table. A register write takes effect for words that
follow it in the stream, and the later of two writes wins. Several
``FRAME_TERM`` writes in one blanking leave the last one, and the written bit is
used by the next frame start only (see the specification, "Polarity, gamma and
position"). An ``INIT_VOLTAGE`` write sweeps every state word of all three
lanes, over earlier fills, and leaves the gamma and position tables alone.

Line framing
------------

Any sampled cycle that is not a pixel (``pix_de`` low, or a configuration word)
ends a line. The first pixel after such a cycle starts a line. The first pixel
after ``pix_vsync`` was high on any sampled cycle starts a frame, and that pixel
also starts a line. The line count is 0 in the first line of a frame, goes up
by one at every other line start and stops at 2047. The band is the number of
band boundaries that the line count has reached, so unsorted boundaries are
simply counted.

The core counts pixels from the start of each line, and the count stops at
1024. Pixels at or beyond ``LINE_LENGTH`` are dropped: they read no table, write
no state and give no beat. A line with fewer pixels gives fewer beats. The
output carries no line marker. The output bus runs faster than pixels arrive,
so a beat inside a line can follow one idle ``out_clk`` cycle. A gap is two or
more idle ``out_clk`` cycles, and the driver counts beats from the first beat
after a gap. Under the sender's rules (section "Pixel bus") every horizontal
blanking gives a gap and no line has one.

Output bus
----------

Each beat with ``out_valid`` high carries one pixel. Lane ``l`` takes
``out_data[15*l+14 : 15*l]``:

.. list-table::
   :header-rows: 1

   * - Bits of the lane word
     - Field
   * - [14:7]
     - ``code``, the upper 8 bits of the drive level ``L``
   * - [6:3]
     - ``amplitude``, the lower 4 bits of ``L``
   * - [2:0]
     - ``width``, the chosen width index

The driver drives the column with ``16 * L + 8`` for the chosen width's time
(see the specification, "The driver's definition of a beat").

Data is launched on the falling edge of ``out_clk``. ``out_clk_fwd`` is
``out_clk`` through a leaf delay (about 1.9 ns at the fast corner to 4.3 ns at
the slow one) and the same kind of output pad, in phase with ``out_clk`` apart
from that delay. The receiver samples on the rising edge of
``out_clk_fwd`` that follows the launch, half a cycle later. With 10 pF on every
pin, each bit is stable from 4.5 ns before to 1.0 ns after that edge (in
``bist`` mode from 3.3 ns before to 1.0 ns after, with a shorter leaf delay). ``out_data`` holds its last
value between beats. The beats of a line leave in pixel order.

In ``bist`` mode ``out_data[0]`` is done, ``out_data[1]`` pass and
``out_data[8:2]`` the fail bit of each SRAM (gamma 0, 1, 2, state 0, 1, 2,
position), while ``out_data[44:9]`` and ``out_valid`` keep their functional
meaning. In ``scan`` mode ``out_data[7:0]`` carry the eight scan outputs and the
other outputs keep their functional meaning.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write and pixel read of a gamma or position entry
     - They cannot meet in one cycle: words are processed in stream order and
       each takes the SRAM's slot in C2. A pixel after the write reads the new
       value, a pixel before it the old one.
   * - port A read and port B write of one state word in one cycle
     - Cannot happen within the sender's rules above. If the rules are broken,
       the lane word of the reading pixel is undefined and the written value is
       stored.
   * - state fill just before the first active line
     - With 32 ``pix_clk`` cycles or more between the fill and the pixel, the
       pixel reads the filled voltage. With less, it may read the old one.
   * - fill and write-back on port B
     - One token per stage, so port B takes at most one write per cycle.
   * - sweep and pixels
     - The sweep starts when the pipeline has drained, and no word is read from
       the input FIFO until it ends.
   * - two writes to one register or table entry
     - The later word in the stream wins.
   * - ``SET_ADDRESS`` after the first word of a position record
     - The half-written record is discarded.
   * - register write and a pixel in flight
     - A pixel within 16 core cycles of the write may use either value (the
       order is free). The configuration gap rule keeps every pixel clear of
       this.
   * - input FIFO full
     - The word is lost. Later words keep their order. The beats from the lost
       pixel to the end of its line, and the state that they write, are
       undefined. Framing recovers at the next frame.
   * - output FIFO full
     - The lane word is lost. The column's state is still written, so later
       lines are unaffected.
   * - word at the pins while the pixel domain or the core is in reset, or the
       core sweeps
     - Not accepted. After the reset the pixel domain waits for ``pix_vsync``.
   * - core reset during a gamma or position write
     - The write completes or is dropped whole. Every other entry of every
       table keeps its value.
   * - beat while the output domain or the core is in reset
     - None. ``out_valid`` stays low.
   * - first cycle after a reset ends
     - The pixel domain samples the bus but takes no word until the core is
       ready and ``pix_vsync`` has been high. The output domain can give a beat
       in its first cycle only if the FIFO holds a word, which it cannot after a
       reset.
