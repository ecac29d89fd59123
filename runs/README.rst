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

Run 1 and run 2 used the RTL as it stood before the first commit, with every
multiplication in one stage. The layout picture of run 4 is
``layout_place.png``, and the final GDS of run 8 is ``layout_final.png``
(``flow/scripts/layout_png.py`` at 640 pixels).

``signoff.csv`` holds the main figures of run 8. ``signoff run`` wrote it in
two ``--record`` runs on run 8's database, ``--only
size,placement,routing,slack,clocks,electrical,power,ir,bench,coverage`` and
``--only sdc,constrained,exceptions``; a later run's ``record`` check compares
against it.
