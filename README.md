# Comal-ODC

Comal-ODC is a position-aware RC settling compensator for large-panel LCD
source drivers. For each of its 2880 columns (960 RGB pixels) it picks the drive
level and drive width that bring the column to its gamma target within the
charge time left after gate-line delay, starting from the voltage that the
previous line left on it, and it stores the voltage that the column really
reached. It is one flat chip, `comal_odc`, in IHP SG13G2 with a 96-pad ring and
seven SRAMs, clocked at 120 MHz. Release 1.4 (commit 13547a0) is signed off:
one `make signoff` from a clean checkout of that commit in a sibling clone
(run 26) rebuilt every stage from the RTL to the GDS and the hand-off views,
the sign-off command gave SIGNOFF PASS there with `lock` judged, and every
check of our own passed, the strict antenna reading of the final GDS among
them (section "Release 1.4"). Release 1.3 (0a2a729, run 22) passed the
sign-off command, but its GDS has SRAM address inputs over the kit's antenna
limit, which that command does not see, so its antenna result is a miss.
Releases 1.2 (379853d, run 21), 1.1 (b4446fa, run 19) and 1.0 (0873a37, run
16) passed the sign-off command, were built without the SRAM diodes, and were
not read with the strict antenna reading. Each stays buildable from its commit
(section "Releases").

![Final layout of release 1.4](runs/layout_r26.png)

The picture is the final GDS of run 26 (`flow/scripts/layout_png.py`): seal
ring, pad ring, the three SRAM strips, the core with metal fill, and the
monitor keep-out as the empty square at the north-east.

## Targets

Release 1.4 figures come from run 26, `make signoff` from a clean checkout of
13547a0 in a sibling clone (its sign-off run with `--record`, our own checks
that `make signoff` runs, and the strict antenna reading of ea53bd7 on the same
GDS; `runs/r26_release_1_4.rst`). Release 1.3 figures come from run 22 in the
same way (`runs/r22_release_1_3.rst`), except its strict antenna reading,
which comes from run 27, a rebuild of 0a2a729 to the GDS. Earlier releases'
figures are in their records in `runs/`.

| Target | Specification | Release 1.4: run 26 (13547a0) | Release 1.3: run 22 (0a2a729) |
| --- | --- | --- | --- |
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 at 8.333 ns | core: func +0.403 ns, scan +3.197 ns, bist +0.403 ns (typical and fast corners: func +2.934 and +3.833); at least +0.40 ns in func and bist (`make setup-margin`); output ports in section "Release 1.4" | core: func +0.528 ns, scan +2.732 ns, bist +0.468 ns (typical and fast corners: func +2.921 and +3.823); at least +0.40 ns in func and bist (`make setup-margin`); output ports in section "Release 1.3" |
| Hold, fast corner (and slow, typical), 50 ps | slack >= 0 | fast corner: +0.029 ns in every mode; typical +0.099; slow corner: func +0.182, scan +0.059, bist +0.182 | fast corner: +0.022 ns in every mode; typical +0.075; slow corner: func +0.109, scan +0.115, bist +0.145 |
| Pixel input delay | 1.0 to 6.0 ns | budgets from the `pix_clk` pin edge, `sdc` PASS, no miss | budgets from the `pix_clk` pin edge, `sdc` PASS, no miss |
| Output delay to `out_clk_fwd`, 10 pF | 4.5 ns setup, 1.0 ns hold | PASS at every corner, func at least +0.375 ns (section "Release 1.4") | PASS at every corner, func at least +0.352 ns (section "Release 1.3") |
| Throughput | at least 1 pixel per core cycle | 1.0 (`full_rate`, bench) | 1.0 (`full_rate`, bench) |
| Latency, pixel in to beat out | at most 24 core cycles | 22.2 worst over all runs (bench) | 22.2 worst over all runs (bench) |
| Size | about 31,000 cells planned, corrected to about 51,500 logic cells at `NUM_WIDTHS = 3` (22 multipliers of about 1,000 cells) | 109,459 synthesised cells with buffers and ties at `NUM_WIDTHS = 3` (53,633 logic cells), cell area 1.028 mm2 with the SRAM diodes | 109,459 synthesised cells with buffers and ties at `NUM_WIDTHS = 3` (53,633 logic cells), cell area 1.017 mm2 |
| Starting core utilization | die set by the ring or by 53% | ring sets the die; 51.8% of the core on the final layout | ring sets the die; 51.5% of the core on the final layout |
| Die outline (goal at freeze) | at most 6,656,400 um2 | 6,656,400 um2, 2580 x 2580 um; core 3.412 mm2 (`goals` 3 of 3) | 6,656,400 um2, 2580 x 2580 um; core 3.412 mm2 (`goals` 3 of 3) |
| Scan | eight chains, balanced, lockup latches | 8 chains of 739 or 740 flops, 44 of them on the falling edge, 3 lockup latches each; shift through the final netlist passes | 8 chains of 739 or 740 flops, 44 of them on the falling edge, 3 lockup latches each; shift through the final netlist passes |
| Static IR drop per core rail | under 2% at 1.25 times the workload's power (1.6% at it) | VDD 1.11% (13.3 mV), VSS 0.74% (8.90 mV) at the workload's power; 1.25 times it not run (linear in current it would read 1.39% and 0.93%); fed from the four pads of each rail | VDD 1.10% (13.3 mV), VSS 0.74% (8.89 mV) at the workload's power; 1.25 times it not run (linear in current it would read 1.38% and 0.93%); fed from the four pads of each rail |
| Power on the workload | reported | 168.4 mW: 89.5 mW in the output pads, 16.7 mW in the SRAMs; the clock trees' share was not read for this run | 168.3 mW: 89.5 mW in the output pads, 16.7 mW in the SRAMs, 28.7 mW in the clock trees |
| Antenna | clean | `antenna` PASS (the output pads' and bond pads' inputs have no gate area in the LEF and are not checked); strict reading of the final GDS with the SRAMs' own wire and gates (`make antenna-strict`): PASS, no gate at or over the limit of 200, worst 199.1 at a flop that an SRAM output drives | missed: `antenna` PASS, but the strict reading of its GDS, rebuilt by run 27, has 8 gates at or over the limit of 200 at three SRAM inputs, worst 239.4 (`u_state_2`, from Metal3) and 217.6 (`u_state_0`, from TopMetal1); a first reading of the release gave 278 at `u_state_0` `A_ADDR[1]` and 246 at `u_state_2` `B_ADDR[4]` |
| Density after fill | within the rules | DRC clean with the fill (`drc` 3 of 3); per-layer figures not read for this run | DRC clean with the fill (`drc` 3 of 3); per-layer figures not read for this run |
| Decap | at least 5% of free row area | 10.36% (`tools/check_decap.py`) | 10.34% (`tools/check_decap.py`) |
| Spare sets within 150 um | every core point outside the keep-out | 218 sets; 145.7 um worst over the macros, 131.0 um off them (`tools/check_spares.py`) | 218 sets; 145.7 um worst over the macros, 131.0 um off them (`tools/check_spares.py`) |
| TopMetal2 spacing, lines over 5 um wide | 5 um where they run alongside over 50 um | PASS (`tools/check_tm2_spacing.py`) | PASS (`tools/check_tm2_spacing.py`) |
| DRC and LVS with seal ring and fill | clean, no waiver | DRC clean (`drc` 3 of 3, 3610 s; 1,109 markers where the kit's bond pads meet their I/O cells lie inside black boxes and are not counted); LVS clean, 22 of 22 items | DRC clean (`drc` 3 of 3, 3811 s; 1,109 markers where the kit's bond pads meet their I/O cells lie inside black boxes and are not counted); LVS clean, 22 of 22 items |
| Clock-pin slew | at most 150 ps at the typical corner | every clock-network pin from the pads' core pins, 9,838 in func: 0.126 ns worst at the typical corner and 0.183 ns at the slow one (`tools/clock_slew.py`); sign-off's `clocks` 12 of 12 and `electrical` 28 of 28 | every clock-network pin from the pads' core pins, 9,816 in func: 0.119 ns worst at the typical corner and 0.183 ns at the slow one (`tools/clock_slew.py`); sign-off's `clocks` 12 of 12 and `electrical` 28 of 28 |
| SRAM output load | within each macro's 64 fF | worst 22.78 fF (`u_position` `A_DOUT[58]`), mean 15.13 fF over 304 pins, each with a diode at the gate that it drives (`flow/scripts/sram_loads.tcl`) | worst 17.31 fF (`u_state_0` `B_DOUT[9]`), mean 10.44 fF over 304 pins (`flow/scripts/sram_loads.tcl`) |
| Memory BIST on the final netlist | passes, and a fault in each SRAM sets only its fail bit | PASS with flop delays alone and with the slow and fast SDF of the final layout: clean run in 20,486 core cycles, a stuck-at bit in each of the seven SRAMs sets only that SRAM's fail bit | PASS with flop delays alone and with the slow and fast SDF of the final layout: clean run in 20,486 core cycles, a stuck-at bit in each of the seven SRAMs sets only that SRAM's fail bit |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% | pass; 100% and 100%; 28 of 30 and 19 of 20; `faults` 2 of 2 | pass; 100% and 100%; 28 of 30 and 19 of 20 |
| Reset during a gamma or position write | the write completes or is dropped whole, and every other entry keeps its value | `make reset-write` PASS: 40 trials, 12 of them with a table enable high as `rst_n` falls, no SRAM address, data or mask input moved and no other entry changed | `make reset-write` PASS: 40 trials, 12 of them with a table enable high as `rst_n` falls, no SRAM address, data or mask input moved and no other entry changed |

## Release 1.4

Release 1.4 is commit 13547a0. Of the later commits, ea53bd7 changes only the
report of the strict antenna reading, which now marks gates from half the limit
and names the worst, and the rest change only documents and run records. The
RTL, the constraints, the pinout, the placement and `NUM_WIDTHS = 3` are those
of release 1.3. The release mends SRAM inputs that broke the kit's antenna
rule in release 1.3's GDS while the sign-off command's `antenna` check passed,
since that check reads each SRAM as an abstract with no wire inside and takes
any driver on a net as its protection (specification, "Floorplan").

- Before global routing, every SRAM input gets an `sg13g2_antennanp` at the
  halo edge in line with its pin (1,496), and every gate that an SRAM output
  drives gets one beside it (304).
- The final stage reads every SRAM input with `check_antennas`. An input at
  110 or more on a layer that joins no diode gets another diode at the halo
  edge, and its net is routed again, for up to three rounds. In run 26 this
  added one diode (`u_state_0` `A_ADDR[4]` at 154.1).
- After the antenna rounds the final stage extracts the layout in a session of
  its own (`flow/scripts/final_slew.tcl`) and puts an `sg13g2_buf_8` at each
  driver whose loads are over their transition limit. In run 26 none was.
- `make antenna-strict` (`tools/antenna_strict.py`, in `make signoff`) reads
  the final GDS with a copy of the kit's antenna deck in which a diode or a
  driver's drain counts only on the layers whose wiring already reaches it,
  with the SRAMs' own wire and gates, and fails on any gate at or over the
  limit of 200 (20 for vias).
- Two one-line faults passed every earlier test. `make sparse` replays one-pixel
  lines and single state fills at the pins and fails on the lane's busy term
  with `&` for `|` (`BENCH FAIL beat 0 (pixel 0) took 63.98 core cycles`).
  `make bist-rtl` runs the memory BIST on the RTL, clean and with a stuck-at
  bit in each SRAM, and fails with the gamma 1 compare removed (its fail bit
  is unknown). Both are in `make ci`, and the sign-off command's `faults`
  check plants each fault from `tests/faults/` and requires its test to fail
  (2 of 2).

Run 26 (`runs/r26_release_1_4.rst`) is `make signoff` in a fresh clone of
13547a0 with `build/` linked to an empty folder. It rebuilt every stage from
synthesis to the GDS with seal ring and fill, the ECO stage and the hand-off
views, ran the sign-off command and our own checks, and took 3 h 11 min (14:44 to 17:55).
Runs 23 to 25 were the failed and unfinished layouts on the way, and run 27
rebuilt release 1.3 to read its GDS (same record).

| Target kept in 1.4 | Goal | Release 1.3: run 22 (0a2a729) | Release 1.4: run 26 (13547a0) |
|---|---|---|---|
| Strict antenna reading of the final GDS | no gate at or over 200 | 8 gates over, worst 239.4 (run 27, a rebuild of 0a2a729; not met) | no gate over, worst 199.1 at the flop that `u_state_1` `B_DOUT[1]` drives, 673 gates at 100 or more (met) |
| Slow-corner setup, func and bist | at least +0.40 ns | func +0.528, bist +0.468 ns (scan +2.732) | func +0.403 and bist +0.403 ns on `u_lane_1.reach_low_c14[20]` (met by 3 ps); scan +3.197 |
| Hold, every corner and mode | at least 0 | +0.022 ns worst | +0.029 ns worst (every mode, fast corner); slow +0.182 / +0.059 / +0.182, typical +0.099 (func / scan / bist) (met) |
| Slow-corner setup with the fill extracted (grounded) and 1.12 scaling | at least 0 in every mode | func +0.469, scan +2.252, bist +0.345 ns | func +0.313, scan +2.896, bist +0.259 ns (met) |
| Output window in func, every bit, 10 pF | setup and hold at least +0.3 ns at every corner, no delay cell on the bus | setup +1.735 / +0.874 / +0.472, hold +0.352 / +1.796 / +2.559 ns | setup +1.712 / +0.859 / +0.462, hold +0.375 / +1.812 / +2.569 ns (slow / typ / fast), no delay cell on the bus (met) |
| Output window in bist | 1.0 ns hold kept, largest receive setup | 3.3 ns receive setup; setup +1.332 / +0.741 / +0.513, hold +0.364 / +1.508 / +2.081 ns | 3.3 ns receive setup; setup +1.311 / +0.727 / +0.503, hold +0.386 / +1.523 / +2.092 ns (met) |
| Clock-network slew, pad core pins to clock pins | 150 ps typical, 185 ps slow | 0.183 / 0.119 / 0.098 ns | 0.183 / 0.126 / 0.107 ns (slow / typ / fast), 0 pins over in every mode (met) |
| SRAM output load | within 64 fF | worst 17.31 fF | worst 22.78 fF, mean 15.13 fF (met) |
| Spare sets, decap | 150 um, 5% | 145.7 um, 10.34% | 145.7 um, 10.36% (met) |
| Final-netlist BIST with routed delays at 8.333 ns | clean run passes, a fault in each SRAM sets only its bit, slow and fast | met, 20,486 core cycles | slow and fast SDF: the clean run passes in 20,486 core cycles, and a stuck-at bit in each of the seven SRAMs sets only its own fail bit (met) |
| Latency | at most 24 core cycles | 22.2 (bench) | 22.2 (bench) |

Sign-off of run 26: `SIGNOFF PASS comal_odc: 30 passed; not applicable:
frozen, rebuilt, levels, record`, with `lock` (2 of 2) judged against the
locked copy beside the clone, `antenna` 1 of 1, `electrical` 28 of 28,
`routing` 6 of 6, `drc` 3 of 3 (3610 s), `lvs` 22 of 22, `goals` 3 of 3,
`slack` 60 of 60 and `faults` 2 of 2. Run afterwards in the clone on the
same build with `--release` (its own `--out`), it gave `SIGNOFF PASS
comal_odc: 31 passed; not applicable: frozen, rebuilt, levels`, with `record`
17 of 17 against the `runs/signoff.csv` that run 26 wrote; in that mode the
DRC runs without the kit's extra rules, which the plain run had. Our own checks
in the same `make signoff`: floorplan and keep-out (utilization 51.8%), scan
shift (8 chains of 739 or 740 flops, 44 on the falling edge), four-state (1997
samples), reset-write (40 trials, 12 with an enable high), spares (145.7 um),
decap (10.36%), TopMetal2 spacing, setup margin, fill timing, clock-network
slew, output window in every mode at every corner, the strict antenna reading,
and the BIST with flop delays alone and with the slow and fast SDF, all PASS;
`make signoff: every check passed`.

Other figures of run 26: power 168.4 mW on the workload; IR drop VDD 1.11%
(13.3 mV), VSS 0.74% (8.90 mV); cell area 1.028 mm2 (about 10,100 um2 more
than run 22, of which the 1,800 SRAM diodes take 9,790 um2), core 3.412 mm2, die 2580 x 2580 um;
109,459 synthesised cells. Mutants 28 of 30 and 19 of 20 (survivors as in
release 1.1), coverage 100% of lines and branches. `runs/signoff.csv` is
recorded from run 26.

## Release 1.3

Release 1.3 is commit 0a2a729, and the later commits that record run 22
change only documents and run records. It changes only the placement stage
and adds a check. Each reset synchronizer is placed at the point nearest the
farthest register that it releases, its reset net is buffered again from
there through a `sg13g2_buf_8` beside the bypass mux, and every driver of the
reset tree is sized to under 0.25 ns of slew at the slow corner
(specification, "Floorplan"). `make setup-margin`, in `make signoff`, fails
when slow-corner setup in func or bist is under +0.40 ns, the revision 1.1
target. On release 1.2's layout it fails, with bist at +0.313 ns on the beat
registers' recovery check from the output reset synchronizer. The RTL, the
constraints, the pinout and `NUM_WIDTHS = 3` are those of release 1.2.

Run 22 (`runs/r22_release_1_3.rst`) is `make signoff` in a fresh clone of
0a2a729 with `build/` linked to an empty folder. It rebuilt every stage from
synthesis to the GDS with seal ring and fill, the ECO stage and the hand-off
views, ran the sign-off command and our own checks, and took 3 h 2 min (06:02 to 09:04).

| Target of revision 1.1, kept in 1.3 | Goal | Release 1.2: run 21 (379853d) | Release 1.3: run 22 (0a2a729) |
|---|---|---|---|
| Slow-corner setup, func and bist | at least +0.40 ns | func +0.591, bist +0.313 ns (scan +1.658) | func +0.528 ns on `u_lane_1.reach_low_c14[21]`, bist +0.468 ns on `u_output_if.out_data_q[16]` from the output FIFO, scan +2.732 (met) |
| Recovery of the beat registers from the output reset synchronizer, bist, slow | (within the line above) | +0.313 ns | +2.710 ns (a probe of the final layout with its extraction, `runs/r22_release_1_3.rst`) |
| Hold, every corner and mode | at least 0 | +0.021 ns worst | +0.022 ns worst (every mode, fast corner); slow +0.109 / +0.115 / +0.145, typical +0.075 (func / scan / bist) (met) |
| Slow-corner setup with the fill extracted (grounded) and 1.12 scaling | at least 0 in every mode | func +0.400, scan +1.193, bist +0.090 ns | func +0.469, scan +2.252, bist +0.345 ns (met) |
| Output window in func, every bit, 10 pF | setup and hold at least +0.3 ns at every corner, no delay cell on the bus | setup +1.699 / +0.851 / +0.457, hold +0.364 / +1.806 / +2.565 ns | setup +1.735 / +0.874 / +0.472, hold +0.352 / +1.796 / +2.559 ns (slow / typ / fast), no delay cell on the bus; leaf delay 4.388 / 2.752 / 1.865 ns (met) |
| Output window in bist | 1.0 ns hold kept, largest receive setup | 3.3 ns receive setup; setup +1.301 / +0.721 / +0.500, hold +0.371 / +1.515 / +2.087 ns | 3.3 ns receive setup; setup +1.332 / +0.741 / +0.513, hold +0.364 / +1.508 / +2.081 ns (met) |
| Clock-network slew, pad core pins to clock pins | 150 ps typical, 185 ps slow | 0.183 / 0.116 / 0.089 ns | 0.183 / 0.119 / 0.098 ns (slow / typ / fast), 0 pins over in every mode (met) |
| Final-netlist BIST with routed delays at 8.333 ns | clean run passes, a fault in each SRAM sets only its bit, slow and fast | met, 20,486 core cycles | slow and fast SDF: the clean run passes in 20,486 core cycles, and a stuck-at bit in each of the seven SRAMs sets only its own fail bit (met) |
| Latency | at most 24 core cycles | 22.2 (bench) | 22.2 (bench) |

Sign-off of run 22: `SIGNOFF PASS comal_odc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with `lock` (2 of 2) judged against the
locked copy beside the clone, `drc` 3 of 3 (3811 s), `lvs` 22 of 22, `goals` 3 of 3 and
`slack` 60 of 60. Run afterwards in the clone on the same build with
`--release` (its own `--out`), it gave `SIGNOFF PASS comal_odc: 30 passed;
not applicable: frozen, rebuilt, levels, faults`, with `record` 17 of 17
against the `runs/signoff.csv` that run 22 wrote; in that mode the DRC runs
without the kit's extra rules, which the plain run had. Our own checks in the same
`make signoff`: floorplan and keep-out (utilization 51.5%), scan shift (8 chains of 739 or 740 flops, 44 on the falling edge), four-state (1997 samples), reset-write (40 trials, 12 with an enable high), spares (145.7 um), decap (10.34%), TopMetal2 spacing, setup margin, fill timing, clock-network slew, output window in every mode at every corner, and the BIST with flop delays alone and with the slow and fast SDF, all PASS; `make signoff: every check passed`.

Other figures of run 22: power 168.3 mW on the workload; IR drop VDD 1.10% (13.3 mV), VSS 0.74% (8.89 mV);
cell area 1.017 mm2 (about 2,300 um2 more than run 21; the reset tree sizing
added 2,240 um2 at placement), core 3.412 mm2, die 2580 x 2580 um; 109,459 synthesised cells.
Mutants 28 of 30 and 19 of 20 (survivors as in release 1.1), coverage 100% of
lines and branches. `runs/signoff.csv` is recorded from run 22.

## Release 1.2

Release 1.2 is commit 379853d, signed off by run 21. In release 1.1 a core reset that fell during a
gamma or position table write could write another entry of that table: the
reset cleared the SRAM address, data and mask registers asynchronously
together with the enables, inside the SRAM's setup window. These registers now
have no reset, so the write in flight completes or is dropped whole
(specification, "State sweep"). The state SRAMs keep theirs, since the sweep
after every core reset rewrites all their words. `make reset-write`, in CI and
in `make signoff`, resets the chip at six phases in each of C1 to C3 of a gamma
and a position write; on the release 1.1 RTL it fails on all 12 resets that
fall with an enable high. The function at the pins, the pinout, the floorplan,
the constraints and `NUM_WIDTHS = 3` are those of release 1.1. The netlist has
16 more flops, because `fill_voltage_c1` no longer merges with
`gamma_data_c1`, and the chains hold 739 or 740 flops.

The first layout of the change, run 20 (commit 01dc9e4,
`runs/r20_reset_scope.rst`), failed. The ECO stage put a small buffer beside a
strong clock driver about 1 mm from the output reset synchronizer, the
synchronizer's clock slew rose to 0.306 ns at the slow corner, and a bist
recovery path from it missed by 0.009 ns. From 379853d a clock pin more than
300 um from its driver gets a repeater halfway instead.

Run 21 (`runs/r21_release_1_2.rst`) is `make signoff` in a fresh clone of
379853d with `build/` linked to an empty folder. It rebuilt every stage from
synthesis to the GDS with seal ring and fill, the ECO stage and the hand-off
views, ran the sign-off command and our own checks, and took 3 h 14 min (01:36 to 04:50).

| Target of revision 1.1, kept in 1.2 | Goal | Release 1.1: run 19 (b4446fa) | Release 1.2: run 21 (379853d) |
|---|---|---|---|
| Slow-corner setup, func and bist | at least +0.40 ns | +0.667, +0.571 ns (scan +2.344) | func +0.591 ns (met); bist +0.313 ns on the beat registers' recovery check from the output reset synchronizer (not met, 0.087 ns short); scan +1.658 |
| Hold, every corner and mode | at least 0 | +0.033 ns worst | +0.021 ns worst (every mode, fast corner); slow +0.144 / +0.059 / +0.163, typical +0.085 (func / scan / bist) (met) |
| Slow-corner setup with the fill extracted (grounded) and 1.12 scaling | at least 0 in every mode | func +0.358, scan +2.048, bist +0.358 ns | func +0.400, scan +1.193, bist +0.090 ns (met) |
| Output window in func, every bit, 10 pF | setup and hold at least +0.3 ns at every corner, no delay cell on the bus | setup +1.698 / +0.853 / +0.460, hold +0.358 / +1.798 / +2.558 ns | setup +1.699 / +0.851 / +0.457, hold +0.364 / +1.806 / +2.565 ns (slow / typ / fast), no delay cell on the bus; leaf delay 4.385 / 2.751 / 1.865 ns (met) |
| Output window in bist | 1.0 ns hold kept, largest receive setup | 3.3 ns receive setup; setup +1.292 / +0.720 / +0.500, hold +0.373 / +1.512 / +2.082 ns | 3.3 ns receive setup; setup +1.301 / +0.721 / +0.500, hold +0.371 / +1.515 / +2.087 ns (met) |
| Clock-network slew, pad core pins to clock pins | 150 ps typical, 185 ps slow | 0.183 / 0.116 / 0.095 ns (slow / typ / fast), 0 over | 0.183 / 0.116 / 0.089 ns (slow / typ / fast), 0 pins over in every mode (met; run 20: 0.306 ns slow, 7 over) |
| Final-netlist BIST with routed delays at 8.333 ns | clean run passes, a fault in each SRAM sets only its bit, slow and fast | met, 20,486 core cycles | slow and fast SDF: the clean run passes in 20,486 core cycles, and a stuck-at bit in each of the seven SRAMs sets only its own fail bit (met) |
| Latency | at most 24 core cycles | 22.2 (bench) | 22.2 (bench) |

Sign-off of run 21: `SIGNOFF PASS comal_odc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with `lock` (2 of 2) judged against the
locked copy beside the clone, `drc` 3 of 3 (4084 s), `lvs` 22 of 22, `goals` 3 of 3 and
`slack` 60 of 60. It was not run with `--release`. Our own checks in the same
`make signoff`: floorplan and keep-out (utilization 51.4%), scan shift (8 chains of 739 or 740 flops, 44 on the falling edge), four-state (1997 samples), reset-write (40 trials, 12 with an enable high), spares (145.7 um), decap (10.32%), TopMetal2 spacing, fill timing, clock-network slew, output window in every mode at every corner, and the BIST with flop delays alone and with the slow and fast SDF, all PASS; `make signoff: every check passed`.

Other figures of run 21: power 168.4 mW on the workload; IR drop VDD 1.11% (13.3 mV), VSS 0.75% (8.94 mV);
cell area 1.015 mm2, core 3.412 mm2, die 2580 x 2580 um; 109,459 synthesised
cells. Mutants 28 of 30 and 19 of 20 (survivors as in release 1.1), coverage 100% of lines and branches.
Run 21's layout is `runs/layout_r21.png`.


## Revision 1.1

Revision 1.1 widens the margins that release 1.0 left, with the function, the
pinout and the interface at the pins unchanged. The coefficient unit's rate and
exponent products are split over two stages each, the output bus is launched
on the falling edge of `out_clk` with no delay cell on the bus and a delay on
the `out_clk_fwd` leaf (with a shorter tap of it in bist), the clock pads get
buffers to their roots, the clock nets that the tree builder ran across the
SRAM bands are mended, and `make signoff` gains four checks of our own: the
clock-network slew, the timing with the metal fill extracted, the output
window on the final layout, and the final-netlist BIST with the slow and fast
SDF. The plan's review is in `doc/design_review.rst` (revision 1.1 table).

Run 19 (`runs/r19_release_1_1.rst`) is `make signoff` in a fresh clone of
commit b4446fa, a sibling of the project's checkout, with `build/` linked to
an empty folder. It rebuilt every stage from synthesis to the GDS with seal
ring and fill, the ECO stage and the hand-off views in 2 h 34 min, ran the
sign-off command (107 min, with the DRC deck) and our own checks. Run 18
(`runs/r18_release_1_1.rst`, commit f1da433) was the same build without the
ECO stage's clock net class; run 17 (`runs/r17_revision_1_1.rst`) was the
first pass, in the working tree at a11d04f, without the bist tap.

| Target of revision 1.1 | Goal | Release 1.0 (run 16) | Release 1.1: run 19 (b4446fa) |
|---|---|---|---|
| Slow-corner setup, func and bist | at least +0.40 ns | +0.114, +0.123 ns | +0.667, +0.571 ns (scan +2.344) (met) |
| Hold, every corner and mode | at least 0 | +0.042 ns worst | +0.033 ns worst (every mode, fast corner); slow +0.124 / +0.088 / +0.195, typical +0.095 (func / scan / bist) (met) |
| Slow-corner setup with the fill extracted (grounded) and 1.12 scaling | at least 0 in every mode | func and bist -0.077, scan +0.367 ns | func +0.358, scan +2.048, bist +0.358 ns (met) |
| Output window in func, every bit, 10 pF | setup and hold at least +0.3 ns at every corner, no delay cell on the bus | hold +0.039 ns (fast), setup +0.197 ns (slow), delay chains on every bit | setup +1.698 / +0.853 / +0.460, hold +0.358 / +1.798 / +2.558 ns (slow / typ / fast), no delay cell on the bus; leaf delay 4.383 / 2.750 / 1.864 ns (met) |
| Output window in bist | 1.0 ns hold kept, largest receive setup | 2.0 ns receive setup | 3.3 ns receive setup (the tap allows 3.4); setup +1.292 / +0.720 / +0.500, hold +0.373 / +1.512 / +2.082 ns (met) |
| Clock-network slew, pad core pins to clock pins | 150 ps typical, 185 ps slow | pad nets 0.491 ns typical, 0.815 ns slow | 0.183 ns slow and 0.116 ns typical (at the `pix_clk` pad's core pin), 0.095 ns fast, 0 pins over in every mode (met; run 18: 0.216 / 0.177 / 0.150 ns, 4 over) |
| Final-netlist BIST with routed delays at 8.333 ns | clean run passes, a fault in each SRAM sets only its bit, slow and fast | not run with delays | slow and fast SDF: the clean run passes in 20,486 core cycles as in the RTL, and a stuck-at bit in each of the seven SRAMs sets only its own fail bit (met) |
| Latency | at most 24 core cycles | 21.4 | 22.2 (bench) |
| Sender rules at the input FIFO's output | the case generator rejects a breaking stream | not checked | 600 core cycles after `INIT_VOLTAGE`; the review's stream is rejected, the locked cases pass |

Sign-off of run 19: `SIGNOFF PASS comal_odc: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, with `lock` (3 of 3) judged against
the locked copy beside the clone, `drc` 3 of 3 (6227 s), `lvs` 22 of 22,
`goals` 3 of 3, `slack` 60 of 60 and `electrical` 28 of 28. It was not run
with `--release`. Our own checks in the same `make signoff` all passed:
floorplan and keep-out (utilization 51.4%), scan shift (8 chains of 737 or
738 flops, 44 on the falling edge), four-state (1997 samples), spares
(145.7 um), decap (10.36%), TopMetal2 spacing, fill timing, clock-network
slew, output window in every mode at every corner, and the BIST with flop
delays alone and with the slow and fast SDF.

Other figures of run 19: power 168.9 mW on the workload (release 1.0: 162.9);
IR drop VDD 1.11% (13.3 mV), VSS 0.75% (9.04 mV); cell area 1.014 mm2, core
3.412 mm2, die 2580 x 2580 um; 109,860 synthesised cells. Mutants 28 of 30 and
19 of 20, coverage 100% of lines and branches. `runs/signoff.csv` was recorded
from run 19 then.

Run 18's layout is `runs/layout_r18.png`, run 19's `runs/layout_r19.png`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.4 (SRAM antenna diodes) | 13547a0 | 26, `make signoff` from a clean checkout in a sibling clone | SIGNOFF PASS, plainly and with `--release`; every check of our own passed, the strict antenna reading among them |
| 1.3 (reset synchronizer placement) | 0a2a729 | 22, `make signoff` from a clean checkout in a sibling clone | SIGNOFF PASS, plainly and with `--release`, and every check of our own then passed; the strict antenna reading, added after it, fails on a rebuild of its GDS (run 27: 8 gates at or over 200, worst 239.4) |
| 1.2 (reset during table writes) | 379853d | 21, `make signoff` from a clean checkout in a sibling clone | SIGNOFF PASS, every check of our own passed |
| 1.1 (timing robustness) | b4446fa | 19, `make signoff` from a clean checkout in a sibling clone | SIGNOFF PASS, every check of our own passed |
| 1.0 | 0873a37 | 16, `make signoff` from a clean checkout | SIGNOFF PASS, plainly and with `--release`; every check of our own passed |

Each release builds from its own commit. Releases 1.0 to 1.3 have no SRAM diodes, and only release 1.3's GDS was read with the strict antenna reading.

### Release 1.1

Release 1.1 is commit b4446fa, built and signed off by run 19: one
`make signoff` from a clean checkout in a sibling clone gave SIGNOFF PASS and
passed every check of our own (section "Revision 1.1"). Function, pinout, the
interface at the pins, the floorplan strips, the seven SRAMs and
`NUM_WIDTHS = 3` are those of release 1.0.

Closed by release 1.1 against release 1.0: slow-corner setup (+0.114 to
+0.667 ns in func, +0.123 to +0.571 ns in bist), setup with the fill extracted
(-0.077 to +0.358 ns), the output window (no delay cell on the bus; at least
+0.358 ns of setup and hold on every bit at every corner in func, and 3.3 ns of
bist receive setup in place of 2.0 ns), the clock pad nets (0.815 ns to within
the limits) and the clock-network slew inside the trees (every pin within
150 ps typical and 185 ps slow), the sender rules at the input FIFO's output,
and the final-netlist BIST with the slow and fast SDF. The release commit's
`signoff/pending` still lists the clock-network slew, which run 19 closed
(the sign-off command passed with the row in place and did not flag it);
the file is empty from commit ae85318 on.

Still open in release 1.1 (listed under Status): three surviving mutants that
the locked bench cannot take new tests for, the `pix_clk` pad's own core pin
2 ps inside the slow-corner clock slew limit, the output window's insert-step
allowances taken from two runs, and no `--release` run of the sign-off command
on run 19.

### Release 1.0

Release 1.0 is commit 0873a37. Run 16 is `make signoff` in a fresh clone of
that commit with `build/` linked to an empty folder. It rebuilt synthesis,
floorplan, placement, clock trees, routing, the ECO stage, the final stage,
the GDS with seal ring and fill and the hand-off views in 3 h 29 min, and then
ran the sign-off command and every check of our own
(`runs/r16_clean_signoff.rst`).

| Run on run 16 | Verdict |
|---|---|
| `make signoff` (its `signoff run signoff/comal_odc.toml`, with the kit's extra DRC rules) | SIGNOFF PASS comal_odc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults |
| `signoff run signoff/comal_odc.toml --release` in the clone | SIGNOFF PASS comal_odc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults |
| `signoff run signoff/comal_odc.toml --only lock` in the working tree, whose lock files are those of 0873a37 | lock PASS, 2 of 2 items |
| our own checks that `make signoff` runs on the final layout (floorplan and keep-out, scan shift through 8 chains, four-state, spare coverage, decap, TopMetal2 spacing, BIST with a fault in each SRAM) | every one PASS; `make signoff: every check passed` |

The clone lies outside the project's working tree, where the locked limits'
master copy cannot be reached, so its sign-off runs find no lock to compare
and report `lock` as not applicable. The lock check was therefore run on its
own in the working tree. `runs/signoff.csv` was recorded from run 16 in two
`--only ... --record` runs in the clone.

Run 16 reproduces run 15 exactly. Its final netlist and DEF are identical to
run 15's and its SPEF differs only in the date line, so run 15's records
(`r15_release.rst`, `r15_fill_window.rst`, `ir_drop.rst`, `bist_netlist.rst`)
describe the same layout.

Closed in this release: test-mode hold (-0.008 ns in run 8), the SRAM output
load (66.83 fF in run 8), the clock-pin slew (164 ps in run 8) and the spare
coverage over the two-port SRAMs (159.0 um in run 8). `signoff/pending` was
empty at the release. Its weaknesses, which revision 1.1 addressed, are listed under Status.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
the reference model's checks, a four-state run, the reset-write run, the
memory BIST with a fault in each SRAM and the sparse case on the RTL, the bench
with coverage, mutants and the planted faults through the sign-off command, the
cell count, synthesis and the flow through placement, the early sign-off run
on the placed database, the floorplan check and the scan shift simulation.
From a clean checkout with an empty home folder it took 13 min 14 s (commit
ea53bd7), beside a running sign-off command.

| Target | What it does |
|---|---|
| `make model-check` | model checks, settle tables and directed cases against their generators |
| `make four-state` | Icarus run of the RTL from unknown state: no output may be unknown after reset |
| `make reset-write` | Icarus run of the RTL with resets at six phases in each of C1 to C3 of a gamma and a position write: no SRAM address, data or mask input may move as `rst_n` falls while its enable is high, and no other table entry may change |
| `make bist-rtl` | memory BIST on the RTL in Icarus, clean and with a stuck-at bit in each of the seven SRAMs |
| `make sparse` | the sparse bench on the RTL in Icarus: one-pixel lines and single state fills, every beat compared, latency at most 24 core cycles |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage,faults`; the sparse bench counts for coverage and mutants, and `faults` plants each patch of `tests/faults/` in a copy and requires its test to fail |
| `make synth floorplan pdn place` | the stages, each saving its database in `build/comal_odc/`; placement adds the spare sets |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | `flow/scripts/check_floorplan.py`: utilization, keep-out, pins, macros, layers, scan chains |
| `make scan-check` | shift simulation through all eight chains of the placed netlist |
| `make cts` | clock pad buffers, clock trees, setup and hold repair, the `out_clk_fwd` leaf delay sized at each corner, hold repair in bist and scan modes, the output window in each mode |
| `make route` | a diode at every SRAM input and at every gate that an SRAM output drives, global route with repair in every mode and clock-pin slew repair, antennas, decap, detailed route |
| `make eco` | extraction of the routed database, the misses of each mode at each corner (`flow/scripts/eco_find.tcl`), and their repair with the touched nets routed again (`flow/scripts/eco.tcl`) |
| `make final` | antenna rounds, another diode at each SRAM input still at 110 or more, a slew check extracted in a session of its own (`flow/scripts/final_slew.tcl`) with a buffer at each driver over its limit, fill cells, the final database and netlist, extraction at each corner |
| `make gds` | GDS, seal ring and metal fill |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF at each corner, netlists, SDC per mode, scan chains, pinout and spare map, each read back by the tool that consumes it |
| `make bist-netlist` | memory BIST on the final netlist in Icarus, clean and with a stuck-at bit in each of the seven SRAMs, with flop delays alone and with the slow and fast SDF |
| `make clock-slew` | slew at every clock-network pin from the clock pads, each mode and corner |
| `make antenna-strict` | antenna ratios of the final GDS with the SRAMs' own wire and gates, a diode or drain counted only on the layers that join it, gates listed from half the limit with the worst named (`tools/antenna_strict.py`) |
| `make setup-margin` | slow-corner setup in func and bist on the final layout with its extraction, at least +0.40 ns |
| `make fill-timing` | slow-corner setup in every mode with the GDS fill extracted as grounded wires |
| `make output-window` | output setup and hold of every bit to `out_clk_fwd` on the final layout, each mode and corner, at least +0.3 ns, and the bist tap mux |
| `make signoff` | every stage from a clean build, the hand-off views, `signoff run`, and the checks of our own on the final layout |

Each stage reruns when the content of its inputs changes (`tools/stamp.sh`).
`build/` may be a link to a scratch disk. Detailed routing, the ECO stage and
the final stage run on eight threads (`ROUTE_THREADS`), the others on four.
From a clean build, `make signoff` took 3 h 29 min in run 16: 1 h 39 min for
the stages to the hand-off views (detailed routing 27 min), 94 min for the
sign-off command, most of it in the DRC deck, and 16 min for our own checks.
In run 18 it took 4 h 32 min: 2 h 22 min to the hand-off views (the clock-tree
stage with its window steps 23 min, global and detailed routing 48 min), 96 min for the
sign-off command and 34 min for our own checks, most of it the BIST runs with
the slow and fast SDF. In run 19 it took 4 h 59 min: 2 h 34 min to the
hand-off views (the clock-tree stage with its window steps 21 min, global and
detailed routing 49 min, the ECO stage 18 min, the final stage 40 min),
107 min for the sign-off command (DRC 6227 s of it) and 38 min for our own
checks. In run 21 it took 3 h 14 min: 1 h 31 min to the
hand-off views (global and detailed routing 33 min, the ECO stage 16 min),
68 min for the sign-off command (DRC 4084 s of it) and 35 min for our own
checks. In run 22 it took 3 h 2 min: 1 h 22 min to the hand-off views
(global and detailed routing 26 min, the ECO stage 8 min), 64 min for the
sign-off command (DRC 3811 s of it) and 37 min for our own checks. In run 26
it took 3 h 11 min: 1 h 41 min to the hand-off views (global and
detailed routing 28 min, the ECO stage 16 min, the final stage 26 min), 66 min
for the sign-off command (DRC 3610 s of it) and 24 min for our own
checks, with a second build and two strict antenna readings beside it.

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
| `tests/four_state`, `tests/reset_write`, `tests/scan`, `tests/bist_netlist`, `tests/sparse` | four-state, reset-during-write, scan shift, BIST (RTL and final netlist) and sparse-token benches |
| `tests/faults/` | one-line faults that the sign-off command's `faults` check plants, each with the test that must catch it |
| `flow/` | ORFS synthesis settings, SDC by mode, and the stage scripts from floorplan to hand-off |
| `tools/` | generators, the scan shift driver, and the setup margin, fill timing, clock slew, antenna, spare, decap and TopMetal2 checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Status

Every stage runs from the committed scripts to a GDS with seal ring and fill,
an ECO stage on the routed database, and the hand-off views, each read back by
the tool that consumes it. `signoff/pending` is empty. The records in `runs/`
give the cause and fix of each miss of run 8 (`r15_release.rst`), the ECO
stage's first trial (`r10_eco_trial.rst`), the read register and placement
density trials (`r11_read_registers.rst`, `r13_placement_density.rst`), the
clean builds (`r14_clean_build.rst`, `r16_clean_signoff.rst`), the metal fill
(`r15_fill_window.rst`), the output window decision
(`r10_output_window.rst`), the IR drop (`ir_drop.rst`) and the final-netlist
BIST (`bist_netlist.rst`), revision 1.1 from its first pass to its
sign-off (`r17_revision_1_1.rst`, `r18_release_1_1.rst`,
`r19_release_1_1.rst`), release 1.2 (`r20_reset_scope.rst`,
`r21_release_1_2.rst`), release 1.3 (`r22_release_1_3.rst`) and release 1.4
with the failed and unfinished layouts before it (`r26_release_1_4.rst`).

Known weaknesses of release 1.4 (run 26):

- Slow-corner setup is +0.403 ns in func and bist, 3 ps above the +0.40 ns
  target (release 1.3: +0.528 and +0.468 ns). The worst path,
  `u_lane_1.reach_low_c14[20]`, is the same lane register as in release 1.3,
  with no change to its logic. The diodes and the routing around them are the
  likely cause, but run 22's and run 26's paths were not compared cell by cell.
- The worst gate in the strict antenna reading is at 199.1, 0.9 under the
  limit, in the flop that `u_state_1` `B_DOUT[1]` drives, although a diode
  sits beside it. The final stage reads again only the SRAM inputs, not the
  gates that SRAM outputs drive, so a new route can push such a gate over.
- The final stage's threshold of 110 in `check_antennas` was set from one
  input of run 23 (153.67 there, 228.3 in the strict reading), not derived.
  `check_antennas` leaves out the SRAM's own wire.
- The strict reading marks gates from 100 only, so its worst figure is that
  of the marked gates.
- The diodes raise the SRAM output load to 22.78 fF worst (release 1.3:
  17.31 fF), within the 64 fF limit.
- The other weaknesses of release 1.3 below stand for release 1.4. The
  removal margins there were read by a probe on run 22 only, not on run 26.

Known weaknesses of release 1.3 (run 22):

- Its GDS breaks the kit's antenna rule at three SRAM inputs in the strict
  reading (run 27: 8 gates, worst 239.4), while the sign-off command's
  `antenna` check passes.

- The ECO stage's setup repair times func only. A setup miss that only bist
  has is listed in every round but not mended, so such a miss reaches
  sign-off, where `make setup-margin` fails on it. In run 22 the worst bist
  endpoint (+0.468 ns, `u_output_if.out_data_q[16]`, a half-cycle path from
  the output FIFO) was above the target without repair.
- The removal checks from the reset synchronizers lose margin with the faster
  reset trees: at the fast corner in bist they are +0.390 ns (output),
  +0.385 ns (core) and +0.345 ns (pixel), against +0.989, +0.314 and
  +0.454 ns in run 21 (`runs/r22_release_1_3.rst`).
- `make reset-write` runs on the RTL with zero delays. It shows that no SRAM
  address, data or mask input moves when `rst_n` falls with an enable high.
  The enables themselves still fall there, and that the SRAM then writes the
  addressed word whole or not at all is assumed. No gate-level run with the
  SRAMs' timing checks was made.
- The `pix_clk` pad's own core pin has 0.183 ns of slew at the slow corner,
  2 ps inside the 185 ps limit. It is the pad's output into the buffer beside
  it, and nothing inside the trees moves it.
- The sign-off command was run with `--release` on run 22 and run 16 only,
  not on run 21 or run 19.
- Three mutants survive (28 of 30 killed overall and 19 of 20 in control
  logic), and the locked bench cannot get new tests: `u_coeff.valid_c8`
  stuck at 1, which only keeps the coefficient unit's clock gate open so that
  no output changes, and `fill_c1` and `state_read_c1` never reset.
- The output window's insert step allows 0.10 ns of setup gain and 0.05 ns of
  hold loss from the clock-tree stage to sign-off, figures taken from run 17
  and the tap's first build.
- The metal fill is timed as grounded wires, the upper bound (OpenRCX has no
  floating-fill mode). How much less the real floating fill adds was not
  measured.

Known weaknesses of release 1.0 (revision 1.1 addresses all but the mutants, the
logic size and the SRAM fast view, which stand for both releases):

- The setup margin is thin: +0.114 ns in func and +0.123 ns in bist at the slow
  corner, on the coefficient unit's exponent and rate product stages. A denser
  placement (0.62) read 0.07 ns better at global route in run 13 but is not in
  the release flow.
- The output window is narrow at both ends, because the delay chains that meet
  the 1.0 ns receiver hold are 2.3 times slower at the slow corner (run 9: 39 ps
  of hold at the fast corner, 197 ps of setup at the slow one). A launch half a
  cycle from the forwarded clock's capture edge would leave about 0.8 ns and
  3.6 ns with no chain, and is the first change for the next RTL revision.
- In bist mode the output bus is timed with a 2.0 ns receive setup of our own
  choosing, because the tester reads the status as levels.
- The clock pads drive unbuffered nets of about 1 mm to their roots, 0.41 to
  0.70 ns of slew at the slow corner into the first cell. Sign-off's slew check
  counts the trees' register and macro clock pins, which are within 92.8 ps at
  the typical corner.
- The metal fill is not in the extracted parasitics. Extracted as grounded
  wires on run 15 (`runs/r15_fill_window.rst`, an upper bound), it adds 4.4% to
  the median net and 12.8% at the 90th percentile, and slow-corner setup then
  misses by 0.077 ns on top of sign-off's 1.12 maximum-RC scaling (+0.084 ns at
  nominal interconnect). Floating fill adds less, but by how much was not
  measured, so the fill is not shown to be covered.
- Three mutants survive (`fill_c1`, `state_read_c1`, `fill_c11` never reset).
  In func and bist modes the reset synchronizers release only after two
  `core_clk` edges, and the lane clock gates run in reset, so each of these
  registers loads 0 from registers already in reset and no test at the pins
  can show the mutant. Only a scan-mode reset (synchronizers bypassed) with
  `core_clk` stopped throughout could leave a stale value, which we expect the
  state sweep after reset to hide. No bench run tries that case, and this rests
  on reasoning, not on a proof.
- The logic is larger than planned (52,781 cells against about 31,000), because
  the planned figure is too low for the 22 multipliers of the arithmetic.
- The SRAM fast-corner Liberty is characterised at -55 C, the only fast view in
  the kit, against the -40 C fast corner.
- The final-netlist BIST runs without the routed delays (0.1 ns on every flop
  output), so its at-speed timing rests on the bist-mode sign-off timing.
