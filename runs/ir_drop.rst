Static IR drop of run 15
========================

The core of comal_odc runs from one 1.2 V supply, brought in on four ``VDD``
and four ``VSS`` pads, one of each on every edge among the supply slots (W11
to W14, S10 and S11, N21 to N24, E21 to E24). The core ring on TopMetal1 and
TopMetal2 and the straps over the core carry it to the Metal1 follow-pins. The
specification allows a static drop of 1.6% on each core rail at the workload's
power, and 2% at 1.25 times that power.

These figures come from the IR stage of the whole sign-off run on run 15's
final database (``build/release2/6_final.odb``). That stage solved each rail on
its own with OpenROAD's ``analyze_power_grid``, the supplies being ideal at the
rail's four TopMetal2 pin shapes on the pads. Each instance drew the power of
the sign-off's power stage: the testbench run ``workload`` (full-scale codes
alternating every line under column inversion, six lines of 960 pixels), mode
``func``, typical corner ``typ_1p20V_25C``, with 146.1 us of activity at the
SDC periods (``core_clk`` 8.333 ns, ``pix_clk`` 13.468 ns, ``out_clk`` 10 ns).
That run drew 162.9 mW in all, but 89.6 mW of it is in the pads (89.4 mW in the
47 output drivers), whose own current the analysis leaves out, so the core
rails carry 73.3 mW.

Results
-------

A later sign-off run with ``--record`` on the same database, whose report lists
the database's checksum among its inputs, gave these items and notes for
``ir``::

   pass drop/VDD: 1.0452 % (at most 1.6), 12.5 mV at wire20114 (1584.46, 1157.17)
   pass drop/VSS: 0.70483 % (at most 1.6), 8.46 mV at
        clkbuf_5_1_0_core_clk_p2c_regs (1295.76, 1100.37)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 4 pin shapes on TopMetal2, at pads;
         VSS over its 4 pin shapes on TopMetal2, at pads

The check passed as a whole in both runs, and both solved the rails to the
same node voltages. The solver's log of each rail::

   Net              : VDD
   Total power      : 7.33e-02 W
   Worstcase IR drop: 1.25e-02 V
   Percentage drop  : 1.05 %

   Net              : VSS
   Total power      : 7.33e-02 W
   Worstcase IR drop: 8.46e-03 V
   Percentage drop  : 0.70 %

``tools/ir_map.py`` reads the same voltage files (one node per supply pin of
every instance) and gives::

   VDD: 198603 nodes at 73.3 mW, worst 12.54 mV (1.045%) at (1586.88, 1156.68) um, FILLER_27250; mean 11.55 mV
   VDD: 1.25 times the power gives 15.68 mV (1.306%), if the drop is linear in current
   VSS: 198596 nodes at 73.3 mW, worst 8.46 mV (0.705%) at (1295.76, 1100.37) um, clkbuf_5_1_0_core_clk_p2c_regs; mean 7.42 mV
   VSS: 1.25 times the power gives 10.57 mV (0.881%), if the drop is linear in current

The script and the sign-off name different worst ``VDD`` nodes, 2.5 um apart.
Both read 1.187458 V, the same to the solver's last digit, so this is a tie.

For the scaled column we take the static drop as linear in current. The grid
is a fixed resistive network with ideal sources, and each instance's current is
its power over the fixed 1.2 V, so 1.25 times the power gives 1.25 times every
drop. The sign-off limit of 1.6% at the workload's power is the 2% divided by
1.25 on the same reasoning.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at 73.3 mW
     - Limit at 1x
     - At 1.25 x (91.6 mW)
     - Limit at 1.25 x
     - Worst node (die um)
   * - ``VDD``
     - 12.54 mV, 1.045%
     - 1.6%
     - 15.68 mV, 1.306%
     - 2%
     - (1586.88, 1156.68)
   * - ``VSS``
     - 8.46 mV, 0.705%
     - 1.6%
     - 10.57 mV, 0.881%
     - 2%
     - (1295.76, 1100.37)

Both rails meet both limits. ``VDD`` keeps 0.69 points of the 2% at
1.25 times the power. The worst ``VSS`` node lies in strip B (die y 885 to
1105), at the north end of the channel between the position SRAM, whose east
edge is at x 1269.7, and the state 1 SRAM, whose west edge is at x 1389.7. The
worst ``VDD`` node lies in band B, 52 um north of the pin edge of the state 1
SRAM. Both lie near the middle of the die, far from every supply pad, and
about 300 um from each other. The largest sum of the two drops on one cell is
20.81 mV (1.73% of supply), on ``load_slew20119`` at (1513.9, 1157.2) in band
B. The limits apply to each rail on its own, so that is not a violation.

Drop map
--------

``runs/ir_vdd.png`` is the ``VDD`` drop over the whole die, 400 by 400 pixels
of 6.45 um, north up. Each pixel shows the worst node inside it. The colour
ramp runs from dark blue at 8.42 mV, the least drop of any node in the core,
through blue, green, yellow and orange to red at 12.54 mV, and the bar on the
right shows it from bottom to top. Dark grey marks pixels with no ``VDD`` node,
which are the SRAMs, the monitor keep-out and most of the pad ring. The die outline is
white, the core outline light grey, the keep-out magenta, and a white cross
marks the worst node.

.. image:: ir_vdd.png

The drop is least beside the west and east ``VDD`` pads, about 9.3 mV within
40 um of the core edge, and 10.5 mV beside the north one. The south pad (S10)
helps little. Beside it the drop is 11.9 mV, as much as in the middle of the
die, and the state 0 SRAM lies right in front of it in strip A. The red area
fills the middle and south-east of the core, in bands A and B on either side
of strip B. The south pad is the first place to look if the drop has to come
down.

Commands
--------

The map and the figures above were made with::

   python3 tools/ir_map.py build/signoff_release2/ir runs/ir_vdd.png

The script reads ``VDD`` and ``VSS`` from ``VDD.voltage.csv``,
``VSS.voltage.csv``, ``VDD.log`` and ``VSS.log`` in the given folder, and the
die, core and keep-out from ``flow/scripts/common.tcl``. It exits with an error
on a missing or empty file, a missing column, a row it cannot read, a value
that is not a number, or a log without the IR report.

Not checked
-----------

The analysis is static, so dynamic drop from the clock edges was not analysed.
The supplies are ideal at the pad pins. The pad cells, bond wires and package
add their own drop on top, and the pads' own current is left out. ``IOVDD``
and ``IOVSS`` feed no logic cell or macro and were not analysed. The
activity came from a run without cell delays, so glitch power is left out of
the power behind these figures. The sign-off also wrote the current in every
grid resistor (``VDD.current.csv``, ``VSS.current.csv``, at most 34.95 mA on
``VDD`` and 30.43 mA on ``VSS``), which we have not held to the kit's
electromigration rules here.
