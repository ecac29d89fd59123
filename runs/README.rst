Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner (1.08 V, 125 C) with 5% derate and 250 ps of setup uncertainty.
"Commit" is the commit whose files produced the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 1, trial synthesis at 3, 4, 5 widths
     - before 4b5418b
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 0.689, 0.811, 0.928 (logic)
   * - 2, first placement, 4 widths
     - before 4b5418b
     - placement
     - -0.52
     - -5.19
     - not read
     - not run
     - not run
     - not read
   * - 3, placement, 3 widths
     - ffd87b6
     - placement
     - -0.003
     - -0.005
     - -0.68 (ideal clocks, slow corner)
     - none in a global-route trial
     - not run
     - 0.748

   * - 4, placement with scan, 3 widths
     - db6f830
     - placement
     - -0.08
     - -0.22
     - -0.55 (ideal clocks, slow corner)
     - not run
     - not run
     - 0.837

   * - 5, tree, route and GDS, 3 widths, no scan
     - placement of run 3
     - GDS
     - -0.477 (routed, extracted)
     - -1.152
     - -0.075 (fast corner)
     - none
     - 0 (router)
     - not read

   * - 6, tree and route with scan, 3 widths
     - placement of run 4 (13d540c)
     - routed, extracted
     - -0.950
     - -11.75
     - -0.030 (fast corner)
     - none
     - 0 (router)
     - not read

   * - 7, whole sign-off on run 6; repair after global route on run 6's tree
     - 13d540c (run 6), scripts of 5d03ee4 (repair trial)
     - sign-off; repair trial stopped in detailed route
     - -1.532 (sign-off); -0.863 at global route after repair
     - -26.69 (49 endpoints, sign-off)
     - -0.227 (scan and bist, slow corner)
     - none
     - 94 (density only, no fill)
     - 0.919 (sign-off)

   * - 8, full pass to GDS with seal ring and fill, whole sign-off
     - RTL of 5d03ee4, scripts of b87543a
     - sign-off
     - setup met in every mode and corner (sign-off)
     - 0
     - -0.008 (scan and bist, fast corner, 3 endpoints)
     - none
     - 0 (DRC deck, seal ring and fill)
     - 0.947 (sign-off), 49.4% utilization

   * - 9, frozen RTL to routing
     - b87543a, route script of bdcc5f4
     - routed, extracted (flow timing only)
     - +0.051 (flow, slow corner)
     - 0
     - +0.039 (flow, fast corner)
     - none
     - 0 (router)
     - not read

   * - 10, frozen RTL, 20 um side halos, read registers at the SRAM pins
     - 9cadda0 (placement), synthesis of run 9
     - routed, ECO trial
     - -0.579 at global route (slow corner alone)
     - not read
     - no hold miss after routing in any mode (ECO lists)
     - none
     - 0 (router)
     - not read

   * - 11, read registers within 60 um of the pins, clock pad buffers
     - 9cadda0 with the bound of r11 record
     - global route
     - -0.612 at global route (slow corner alone)
     - not read
     - not read
     - none
     - not run
     - not read

   * - 12, read registers where placed, SRAM pin buffers, output ports out of the two-corner repair, sizing pass
     - 28391f9 (12b: route stage again on run 12's tree)
     - global route
     - -0.473 at global route (slow corner alone; -0.564 two-corner)
     - -14.8 (two-corner)
     - +0.034 (two-corner, fast)
     - none
     - not run
     - not read

   * - 13, run 12 with the placement density at 0.62
     - 28391f9, density in a scratch copy
     - global route
     - -0.399 at global route (slow corner alone; -0.059 two-corner)
     - -0.24 (two-corner)
     - not read
     - none
     - not run
     - not read

   * - 14, make signoff from a clean checkout
     - 28391f9, moved to 0655ece before its ECO stage
     - hand-off views; stopped before its sign-off step
     - -0.600 after the ECO stage (ECO lists, slow corner)
     - not read
     - within 20 ps at one endpoint (ECO lists)
     - none
     - 0 (router)
     - not read

   * - 15, release: run 10's routed database through the ECO stage, GDS and sign-off
     - 26cefac (placement to routing as run 10), ECO and later stages of a4d54c2
     - sign-off
     - +0.114 (func, sign-off, slow corner); +0.123 bist, +0.941 scan
     - 0
     - +0.042 (every mode, fast corner)
     - none
     - 0 (DRC deck, seal ring and fill)
     - 0.963 (sign-off), 49.9% utilization

   * - 15 with fill, run 15's database with the GDS fill extracted as grounded wires
     - run 15's database, ``tools/fill_window.py`` and ``flow/scripts/fill_window.tcl`` of 7f335c1
     - extraction and timing, ``func`` only
     - -0.077 (1.12 scaling), +0.084 (nominal)
     - -0.406 (1.12 scaling)
     - +0.040 (fast corner)
     - not applicable
     - not applicable
     - not applicable

   * - 16, make signoff from a clean checkout of the release commit
     - 0873a37
     - sign-off, every check of our own
     - +0.114 (func, sign-off, slow corner); +0.123 bist, +0.941 scan
     - 0
     - +0.042 (every mode, fast corner)
     - none
     - 0 (DRC deck, seal ring and fill)
     - 0.963 (sign-off), 49.9% utilization

   * - 17, revision 1.1 to the GDS in the working tree (not a clean build)
     - a11d04f
     - sign-off without the DRC deck, checks of our own
     - +0.509 (func, sign-off, slow corner); +0.484 bist, +4.286 scan; +0.302 with the fill extracted
     - 0 (bist output hold -0.495 at the slow corner)
     - +0.037 (scan and bist, fast corner); bist output hold -0.495
     - none
     - not run
     - not read
   * - 18, make signoff from a clean checkout of the release 1.1 candidate
     - f1da433
     - GDS, hand-off views, sign-off with the DRC deck, checks of our own
     - +0.668 (func, sign-off, slow corner); +0.610 bist, +2.410 scan; +0.375 with the fill extracted
     - 0
     - +0.023 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.014
   * - 19, make signoff from a clean checkout of release 1.1
     - b4446fa
     - GDS, hand-off views, sign-off with the DRC deck (SIGNOFF PASS), every check of our own
     - +0.667 (func, sign-off, slow corner); +0.571 bist, +2.344 scan; +0.358 with the fill extracted
     - 0
     - +0.033 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.014, 51.4% utilization
   * - 20, make signoff from a clean checkout of the reset-scope change
     - 01dc9e4
     - GDS, hand-off views, sign-off with the DRC deck (SIGNOFF FAIL on one bist recovery path), checks of our own (clock slew and fill timing failed)
     - +0.591 (func, sign-off, slow corner); -0.009 bist, +1.657 scan; -0.283 bist with the fill extracted
     - -0.017 (bist)
     - +0.023 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.015
   * - 21, make signoff from a clean checkout of release 1.2
     - 379853d
     - GDS, hand-off views, sign-off with the DRC deck (SIGNOFF PASS), every check of our own
     - +0.591 (func, sign-off, slow corner); +0.313 bist, +1.658 scan; +0.090 with the fill extracted
     - 0
     - +0.021 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.015, 51.4% utilization
   * - 22, make signoff from a clean checkout of release 1.3
     - 0a2a729
     - GDS, hand-off views, sign-off with the DRC deck (SIGNOFF PASS), every check of our own
     - +0.528 (func, sign-off, slow corner); +0.468 bist, +2.732 scan; +0.345 bist with the fill extracted
     - 0
     - +0.022 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.017, 51.5% utilization
   * - 23, make signoff from a clean checkout with the SRAM diodes
     - 4dfd10e
     - GDS and sign-off: SIGNOFF FAIL (``electrical``, slew 2.718 ns against 2.507 at the slow corner); strict antenna reading 228.3 at ``u_state_0`` ``A_ADDR[4]``
     - +0.492 (func and bist, slow corner)
     - 0
     - not read
     - none
     - not read
     - not read
   * - 24, as run 23 with the final stage's SRAM input and slew rounds
     - 0253939, final stage at 0712029
     - GDS and sign-off: SIGNOFF FAIL (``routing``: 16,491 Metal2 minimum-area faults after an extraction inside the final stage; ``drc``); strict antenna reading PASS
     - +0.410 (func and bist, slow corner)
     - 0
     - not read
     - none
     - M2.d 55,616, M3.d 5,693, M4.d 1,603, M2.b 1
     - not read
   * - 25, final stage with the slew extraction in its own session, on run 24's databases
     - 13547a0
     - final stage and sign-off up to ``ir``, all PASS; stopped with the session before ``drc``, ``lvs`` and the strict reading ended
     - +0.410 (func and bist, slow corner)
     - 0
     - +0.026 (fast corner)
     - none
     - not finished
     - not read
   * - 26, make signoff from a clean checkout of release 1.4
     - 13547a0
     - GDS, hand-off views, sign-off with the DRC deck (SIGNOFF PASS), every check of our own, strict antenna reading PASS (worst 199.1)
     - +0.403 (func and bist, sign-off, slow corner); +3.197 scan; +0.259 bist with the fill extracted
     - 0
     - +0.029 (every mode, fast corner)
     - none
     - clean (``drc`` 3 of 3)
     - 1.028, 51.8% utilization
   * - 27, release 1.3 rebuilt to the GDS for the strict antenna reading
     - 0a2a729
     - GDS; strict antenna reading of ea53bd7 FAIL, 8 gates at or over 200, worst 239.4
     - not read
     - not read
     - not read
     - none
     - not run
     - not read

Run 1 and run 2 used the RTL as it stood before the first commit, with every
multiplication in one stage. The layout picture of run 4 is
``layout_place.png``, and the final GDS of run 15 is ``layout_final.png``
(``flow/scripts/layout_png.py`` at 640 pixels).

``signoff.csv`` holds the main figures of run 26 (release 1.4), written by
the ``--record`` option of the sign-off run inside run 26's ``make signoff``;
a later run's ``record`` check compares against it. Runs 23 to 27 share the
record ``r26_release_1_4.rst``. Release 1.0's figures (run
16) are in ``r16_clean_signoff.rst``, release 1.1's (run 19) in
``r19_release_1_1.rst``, release 1.2's (run 21) in
``r21_release_1_2.rst`` and release 1.3's (run 22) in
``r22_release_1_3.rst``. The final GDS of run 17 is ``layout_r17.png``, that
of run 18 ``layout_r18.png``, that of run 19 ``layout_r19.png``, that of
run 21 ``layout_r21.png``, that of run 22 ``layout_r22.png`` and that of
run 26 ``layout_r26.png``.
