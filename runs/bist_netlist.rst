Memory BIST on the final netlist of run 15
==========================================

In ``bist`` mode the memory BIST controller runs March C- over all seven SRAMs
through their BIST ports, first on port A of every SRAM with the solid and the
checkerboard background, then on port B of the three state SRAMs. Each SRAM
has a sticky fail bit. The status leaves on ``out_data[8:0]``: done, pass, and
the fail bits of gamma 0, 1, 2, state 0, 1, 2 and position.

We ran the BIST testbench (``tests/bist_netlist/run.sh``) on run 15's final
netlist, ``build/release2/6_final.v``, which the flow wrote with the final
database that the sign-off ran on. The script first runs the RTL to get the
reference cycle count. It then runs the netlist once clean and once for every
SRAM with a bit stuck at 1 (word 300, bit 5) in that SRAM's model. Every run must end with
done after exactly the RTL's cycle count, the clean run with ``BIST PASS`` and
every faulted run with only its own SRAM's fail bit set. All clocks run at
their SDC periods, ``core_clk`` at 8.333 ns.

Results
-------

The command was::

   tests/bist_netlist/run.sh build/release2/6_final.v build/release2_bist all

and it printed (abridged)::

   flop delays: 5596 instances
   rtl: done after 20486 core cycles
   clean: bist status: done 1 pass 1 fail 0000000 cycles 20486 forwarded 20550 of 20550
   clean: BIST PASS
   gamma_0: bist status: done 1 pass 0 fail 0000001 cycles 20486 forwarded 20550 of 20550
   ...
   position: bist status: done 1 pass 0 fail 1000000 cycles 20486 forwarded 20550 of 20550
   bist netlist: PASS, clean gamma_0 gamma_1 gamma_2 state_0 state_1 state_2 position on build/release2/6_final.v

The fail field is ``out_data[8:2]``, position first and gamma 0 last.

.. list-table::
   :header-rows: 1

   * - Run
     - Status
     - Fail field
     - Fail bits set
     - Core cycles to done
     - Run time (s)
   * - clean
     - ``BIST PASS``
     - ``0000000``
     - none
     - 20486
     - 330
   * - gamma 0 stuck
     - ``BIST FAIL``
     - ``0000001``
     - gamma 0
     - 20486
     - 196
   * - gamma 1 stuck
     - ``BIST FAIL``
     - ``0000010``
     - gamma 1
     - 20486
     - 133
   * - gamma 2 stuck
     - ``BIST FAIL``
     - ``0000100``
     - gamma 2
     - 20486
     - 115
   * - state 0 stuck
     - ``BIST FAIL``
     - ``0001000``
     - state 0
     - 20486
     - 181
   * - state 1 stuck
     - ``BIST FAIL``
     - ``0010000``
     - state 1
     - 20486
     - 247
   * - state 2 stuck
     - ``BIST FAIL``
     - ``0100000``
     - state 2
     - 20486
     - 172
   * - position stuck
     - ``BIST FAIL``
     - ``1000000``
     - position
     - 20486
     - 188

Every faulted run set exactly its own SRAM's fail bit and no other. The clean
run takes 20486 core cycles, 170.7 us at 8.333 ns, the same count as the RTL.
The eight runs took 26 minutes on one core (1562 s), and the whole script
about 27 minutes with its builds.

Timing
------

This simulation did not annotate the routed delays of the final netlist. No SDF
of run 15's extracted delays was read. The script gives every flop and latch a
fixed 0.1 ns from clock or gate to output (5596 instances), so that a flop
behind more clock buffers than its neighbour cannot take the neighbour's new
bit, and every other cell has the kit model's zero delay. The run therefore
shows that the final netlist is functionally sound in ``bist`` mode. Whether
the BIST paths work at speed rests on the sign-off timing of mode ``bist``,
which covers every path clocked in that mode. From the report of the
``--record`` sign-off run on run 15's final database (the whole sign-off run
passed all 60 slack items as well):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``slow_1p08V_125C``
     - 0.12292
     - 0.18431
   * - ``typ_1p20V_25C``
     - 1.6972
     - 0.098178
   * - ``fast_1p32V_m40C``
     - 2.285
     - 0.042095

Every corner meets setup and hold in ``bist`` mode. The worst setup path at the
slow corner is a functional one (``u_core.u_coeff.rate_c4[1]`` to
``exponent_c5[14]``) that is also clocked in ``bist`` mode. At the other two
corners it runs from the lockup latch ``scan_lockup_2_1`` into the scan input
of ``u_output_if.out_data_q[28]``. The least hold slack at the fast corner is
an output hold check on ``out_data[44]``. The worst register-to-register hold
path there (``u_core.u_lane_1.settle_c9[5]`` to the scan input of
``u_core.u_coeff.settle_copy_c8[125]``) keeps 0.042378 ns, and it is also the
worst at the other two corners. None of these paths lies in the BIST controller
or its SRAM ports.

Spare sets
----------

The same final database holds the spare sets that an ECO on this netlist would
use. Each set is a flop, a NAND, a NOR, an inverter and a mux with a tie-low and
a tie-high cell, named ``spare_<n>_<kind>``. ``tools/spare_map.py`` draws them::

   openroad -exit -no_init -python tools/spare_map.py build/release2/6_final.odb runs/spares.png

   sets: 218, 7 cells each
   macros: 7, keep-out (1915, 1915) to (2215, 2215) um, 2 placement blockages
   shaded: 0 pixels of 6.45 um further than 150 um from a set, 0 of them over macros

In ``runs/spares.png`` (400 by 400 pixels, north up) each blue square is the
centre of a set. The SRAMs are grey, the monitor keep-out is hatched magenta,
the core and the strip B channel blockage are outlined in grey, and the die in
black. Orange would mark core points further than 150 um from every set, and
there are none.

.. image:: spares.png

The coverage figure comes from ``tools/check_spares.py`` on the same database::

   openroad -exit -no_init -python tools/check_spares.py build/release2/6_final.odb

   sets: 218 complete of 218
   widest set: spare_0, 26.9 um across
   points: 133610 at 5 um over the core outside the keep-out, 29484 of them over macros
   worst point: (1620.3, 1001.7) um, 145.7 um from spare_132
   worst point off the macros: (2214.7, 366.7) um, 131.0 um from spare_88
   PASS every point within 150 um of a complete set

Every point off the macros is within 131.0 um of a set, and every point over
them within 145.7 um. The worst point lies over the state 1 SRAM, 7 um from
its mid-line. Run 15 has the 40 um halo on the pin edge of every SRAM and the
20 um side halo on its other three edges that the floorplan section of the
specification derives, with more sets beside the macros, so the middle of a
two-port SRAM now lies within reach.

Not checked
-----------

No gate-level run with the routed delays was made, and the faults were single
stuck-at-1 bits in the SRAM models at one address. Stuck-at-0 bits, other
addresses and faults in the BIST logic itself were not injected here.
