Metal fill on run 15: capacitance and slack with the fill extracted
===================================================================

The tiled metal fill of ``gds_finish.py`` is drawn into the GDS after
extraction, so no SPEF of the flow or of sign-off contains it. We measured what
it adds on run 15, the release database, by putting the fill shapes of the GDS
back into a scratch copy of ``6_final.odb`` and extracting it again with the
flow's own rules and corner setup (``write_corner_spefs``).

Method
------

``tools/fill_window.py shapes`` reads every metal fill shape (datatype 22, on
the layers of the ``metals`` table in ``gds_finish.py``) that touches a window
of the GDS. ``flow/scripts/fill_window.tcl`` (``STEP=extract``) adds them as
special wires of a new net ``FILL_GROUND`` of type ground and writes the
SPEF of each corner, and ``STEP=timing`` times one corner alone with the
``func`` SDC, as sign-off does. ``tools/fill_window.py compare`` gives the
capacitance change of every net in the window. OpenRCX takes supply wires as
grounded shapes, and it has no floating-fill mode, so the fill is extracted as
grounded. That is an upper bound, since floating fill couples in series and
adds less.

The extraction saw the shapes, and without fill it gives run 15's SPEFs again
(identical except the date line) and sign-off's slacks (+0.114 ns setup at the
slow corner, +0.042 ns hold at the fast one)::

   Fill: 543865 shapes on FILL_GROUND (GROUND, special 1)
   [INFO RCX-0442] 100% of 399238 wires extracted        (no fill)
   [INFO RCX-0442] 100% of 943103 wires extracted        (whole die with fill)
   nets in both SPEFs 63238, nets whose capacitance changed 62126

Capacitance
-----------

Nets wholly inside each window, grounded fill, nominal extraction:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Fill shapes
     - Nets
     - Sum
     - Median
     - 90th percentile
     - Worst
   * - logic, 650-1050 x 1180-1580 (coefficient unit and lanes)
     - 18,889
     - 6,027
     - +5.4%
     - +3.6%
     - +10.1%
     - +59.4%
   * - SRAM channel, 1000-1400 x 560-960
     - 15,461
     - 3,310
     - +5.9%
     - +3.6%
     - +10.9%
     - +42.4%
   * - whole die
     - 543,865
     - 63,156
     - +7.9%
     - +4.4%
     - +12.8%
     - +80.5%

By main layer over the whole die, Metal2 nets gain a median of 3.8%, Metal3
4.8%, Metal4 7.3%, Metal5 7.4% and the 61 TopMetal1 nets 17.6%. The largest
increases are on the short Metal2 nets of the output bus, where the fill comes
closest::

   out_clk_fwd_leaf                  4.537 ->    8.189 fF   +80.5%  Metal2
   hold_out_data_0_net_719942        4.650 ->    8.390 fF   +80.4%  Metal2
   hold_out_data_31_net_919975       5.118 ->    9.216 fF   +80.1%  Metal2

Nets wholly inside the logic window change by the same amount in the window
run and in the whole-die run, so the window edges do not bias the figures.

Slack
-----

Slow corner, ``func``, worst setup in ns. "Nominal" is the typical
extraction, and sign-off's slow corner is the same extraction scaled by 1.12,
its maximum-RC corner.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Whole design
     - Through the logic window
   * - no fill, 1.12 (sign-off)
     - +0.114 (``out_data[2]``)
     - +0.123 (``u_core.u_coeff.exponent_c5[14]``)
   * - no fill, nominal
     - +0.152
     - +0.378
   * - grounded fill, nominal
     - +0.084 (``out_data[2]``)
     - +0.199
   * - grounded fill, 1.12
     - -0.077, total -0.406
     - -0.077

At the fast corner the whole-die fill moves hold from +0.042 to +0.040 ns and
setup from +3.059 to +3.035 ns. Slow-corner hold moves from +0.184 to
+0.178 ns.

What this means
---------------

The 1.12 scaling of sign-off is the interconnect's maximum-RC corner, so it
does not stand for the fill as well. With the fill extracted as grounded wires
on top of that corner, slow-corner setup misses by 0.077 ns, in the coefficient
unit and on the output bus. At nominal interconnect the fill costs the core
path 0.179 ns and the output bus 0.068 ns, and both still pass. Real fill
floats, so the true figure lies between these bounds and was not measured.
The release margin of +0.114 ns therefore does not cover the fill at the
maximum-RC corner in the worst case. This is listed as open in the README.

The next steps are to extract with the fill in the ECO stage (the fill drawn
before the last ECO round, so that repair sees it), and to keep the Metal2 fill
further from the output bus wires.

Not run
-------

Only ``func`` was timed, ``scan`` and ``bist`` were not. Activ and GatPoly fill
are not modelled, because the extraction rules have no such layers. The
extraction rules have minimum-width pattern tables only, so the coupling to
wide fill plates is estimated from those. OpenSTA has no crosstalk analysis, so
the lower coupling between signal wires that grounded fill gives is not
credited.

Commands, from the repository root::

   $PYTHON_EXE tools/fill_window.py shapes --window 0,0,2580,2580 --out build/fill_window/die_fill.txt
   COMAL_BUILD=build/fill_window STEP=extract NAME=base openroad -exit -no_init -threads 2 flow/scripts/fill_window.tcl
   COMAL_BUILD=build/fill_window STEP=extract NAME=die WINDOW=0,0,2580,2580 FILL=build/fill_window/die_fill.txt \
      openroad -exit -no_init -threads 4 flow/scripts/fill_window.tcl
   $PYTHON_EXE tools/fill_window.py compare --nets build/fill_window/die_nets.csv \
      --before build/fill_window/base.spef --after build/fill_window/die.spef
   COMAL_BUILD=build/fill_window STEP=timing NAME=die_fill CORNER=slow WINDOW=650,1180,1050,1580 \
      SPEF=build/fill_window/die_slow.spef openroad -exit -no_init -threads 2 flow/scripts/fill_window.tcl

The windows take the same commands with their own ``WINDOW``. Each script
fails when it sees no fill shape or no changed net.
