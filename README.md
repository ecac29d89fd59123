# Comal-ODC

Comal-ODC is a position-aware RC settling compensator for large-panel LCD
source drivers. For each of its 2880 columns (960 RGB pixels) it picks the drive
level and drive width that bring the column to its gamma target within the
charge time left after gate-line delay, starting from the voltage that the
previous line left on it, and it stores the voltage that the column really
reached. It is one flat chip, `comal_odc`, in IHP SG13G2 with a 96-pad ring and
seven SRAMs, clocked at 120 MHz. The design is not signed off. The first whole
sign-off run (run 8) ended SIGNOFF FAIL, because it read the pending list of
the previous pass, whose rows no longer had anything under them. Its real
misses are three small timing and load items and one spare-coverage figure,
listed under Status.

![Final layout](runs/layout_final.png)

The picture is the final GDS of run 8: seal ring, pad ring, the three SRAM
strips, the core with metal fill, and the monitor keep-out as the empty square
at the north-east.

## Targets

Figures come from the whole sign-off run of run 8 (`signoff run` on the routed
database built from the RTL of 5d03ee4 with the flow scripts of b87543a), unless
the row names another run. Records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 at 8.333 ns | func +0.138 ns, scan +3.157 ns, bist +0.374 ns | 8 |
| Hold, fast corner (and slow, typical), 50 ps | slack >= 0 | func +0.041 ns at the fast corner (+0.217 ns at the slow); scan and bist -0.008 ns at the fast corner (3 endpoints) | 8 |
| Pixel input delay | 1.0 to 6.0 ns | budgets from the `pix_clk` pin edge, `sdc` PASS, no miss | 8 |
| Output delay to `out_clk_fwd`, 10 pF | 4.5 ns setup, 1.0 ns hold | output setup and hold PASS at every corner | 8 |
| Throughput | at least 1 pixel per core cycle | 1.0 (`full_rate`) | bench |
| Latency, pixel in to beat out | at most 24 core cycles | 21.4 worst over all runs | bench |
| Size | about 31,000 cells planned, corrected to about 51,500 logic cells at `NUM_WIDTHS = 3` (22 multipliers of about 1,000 cells) | 51,456 logic cells at `NUM_WIDTHS = 3` (105,131 synthesised cells with buffers and ties) | 8 |
| Starting core utilization | die set by the ring or by 53% | ring sets the die; 47% after placement | 8 |
| Scan | eight chains, balanced, lockup latches | 8 chains of 667 or 668 flops, 16 lockup latches; shift through the final netlist passes | 8 |
| Static IR drop per core rail | under 2% at 1.25 times the workload's power (1.6% at it) | VDD 1.05%, VSS 0.71% at the workload's power, so about 1.3% and 0.9% at 1.25 times it; fed from the four pads of each rail | 8 |
| Power on the workload | reported | 162.9 mW: 89.6 mW in the output pads, 16.7 mW in the SRAMs, 25.2 mW in the clock trees | 8 |
| Antenna | clean | 0 nets | 8 |
| Density after fill | within the rules | every layer within its rules, no 800 um window flagged (Activ 37.2%, GatPoly 20.9%, Metal1 to TopMetal2 39% to 51%) | 8 |
| Decap | at least 5% of free row area | 10.3% (`tools/check_decap.py`) | 8 |
| Spare sets within 150 um | every core point outside the keep-out | 152 sets; 131 um worst off the macros, 159.0 um over the middle of the two-port SRAMs (miss) | 8 |
| TopMetal2 spacing, lines over 5 um wide | 5 um where they run alongside over 50 um | PASS (`tools/check_tm2_spacing.py`) | 8 |
| DRC and LVS with seal ring and fill | clean, no waiver | DRC clean (0; 1,109 markers where the kit's bond pads meet their I/O cells are inside black boxes and not counted); LVS clean, every pin and port on its net | 8 |
| Memory BIST on the final netlist | passes, and fails on a faulty SRAM | PASS: clean run in 20,486 core cycles; a stuck-at bit in gamma 0 sets only its fail bit | 8 |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% | pass; 100% and 100%; 29 of 30 and 18 of 20 | 8 |
| Die and core | square, 96 pads | die 2580 x 2580 um (6.656 mm2), core 1849 x 1845 um (3.412 mm2) | 8 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
the reference model's checks, a four-state run of the RTL, the bench with
coverage and mutants through the sign-off command, the cell count, synthesis
and the flow through placement, the early sign-off run on the placed database,
the floorplan check and the scan shift simulation. From a clean checkout with an
empty home folder it took 16 min 23 s on a loaded machine (commit 26e5ed7).

| Target | What it does |
|---|---|
| `make model-check` | model checks, settle tables and directed cases against their generators |
| `make four-state` | Icarus run of the RTL from unknown state: no output may be unknown after reset |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make synth floorplan pdn place` | the stages, each saving its database in `build/comal_odc/`; placement adds the spare sets |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | `flow/scripts/check_floorplan.py`: utilization, keep-out, pins, macros, layers, scan chains |
| `make scan-check` | shift simulation through all eight chains of the placed netlist |
| `make cts` | clock trees, setup and hold repair, output delay chains, hold repair in bist and scan modes |
| `make route` | global route with repair in every mode and clock-pin slew repair, antennas, decap, detailed route |
| `make eco` | extraction of the routed database, the misses of each mode at each corner (`flow/scripts/eco_find.tcl`), and their repair with the touched nets routed again (`flow/scripts/eco.tcl`) |
| `make final` | antenna rounds, fill cells, the final database and netlist, extraction at each corner |
| `make gds` | GDS, seal ring and metal fill |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF at each corner, netlists, SDC per mode, scan chains, pinout and spare map, each read back by the tool that consumes it |
| `make bist-netlist` | memory BIST on the final netlist in Icarus, clean and with a stuck-at bit in each of the seven SRAMs |
| `make signoff` | every stage from a clean build, the hand-off views, `signoff run`, and the checks of our own on the final layout |

Each stage reruns when the content of its inputs changes (`tools/stamp.sh`).
`build/` may be a link to a scratch disk. Detailed routing, the ECO stage and
the final stage run on eight threads (`ROUTE_THREADS`), the others on four.
The routing and ECO stages take about two hours, and a whole sign-off run about
90 minutes, most of it in the DRC deck.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Contents

| Path | Contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, pipeline, clocking, resets, floorplan, checks, RTL freeze |
| `doc/interface.rst` | ports, configuration words, registers and what happens where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests, and later changes |
| `rtl/` | Verilog, one module per file; `odc_settle_table.v` is generated by `tools/gen_settle_table.py` |
| `model/` | bit-accurate reference model and its checks |
| `tb/`, `tests/cases/` | top-level testbench and directed cases (generated by `tools/gen_cases.py`) |
| `tests/four_state`, `tests/scan`, `tests/bist_netlist` | four-state, scan shift and final-netlist BIST benches |
| `flow/` | ORFS synthesis settings, SDC by mode, and the stage scripts from floorplan to hand-off |
| `tools/` | generators, the scan shift driver, and the spare, decap and TopMetal2 checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Status

The RTL is frozen (see the specification). Every stage runs from the
committed scripts to a GDS with seal ring and fill, and the whole sign-off
command has run on that GDS (run 8). `signoff/pending` lists what it still
misses, with figures:

- hold -0.008 ns at the fast corner in scan and bist, on three Gray pointer
  bits of the input FIFO into their synchronizer;
- one position SRAM output (`A_DOUT[50]`) loaded with 66.83 fF against its
  64 fF limit;
- one clock pin at 164 ps of slew at the typical corner, against 150 ps;
- spare coverage over the middle of the two-port SRAMs (159.0 um against
  150 um), which the 40 um macro halos rule out;
The first three are small enough for an ECO on the routed database, which is
the next step; the spare coverage needs smaller halos on the SRAMs' non-pin
edges.

Known weaknesses:

- Run 8 was built from the RTL before its last change (the record select after
  the rate products, at RTL freeze). The two are equal in function: the
  sign-off `rtl` check passed on the run 8 netlist against the frozen RTL, with
  37 of 18,207 compare points (`rate_c4`) resting on 20,000 random cycles
  rather than a proof. Run 9, from the frozen RTL, was routed but not signed
  off.
- The metal fill is not in the extracted parasitics, so its effect on timing
  has not been measured.
- Three mutants survive (`fill_c1`, `state_read_c1`, `fill_c11` never reset).
  Each is cleared again by the next clock edge in reset or overwritten by the
  state sweep, and no test at the pins shows them.
- The logic is larger than planned (51,456 cells against about 31,000), because
  the planned figure is too low for the 23 multipliers of the arithmetic.
- The SRAM fast-corner Liberty is characterised at -55 C, the only fast view in
  the kit, against the -40 C fast corner.
- The final-netlist BIST runs without cell delays (0.1 ns on every flop output)
  and with one stuck-at-1 bit per SRAM.
- In bist mode the output bus is timed with a 2.0 ns receive setup of our own
  choosing, because the tester reads the status as levels.
