# Comal-ODC build and checks, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD := build/comal_odc
STAMPS := build/stamps
THREADS := 4
ROUTE_THREADS := 8
NUM_WIDTHS ?= 3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF := signoff run signoff/comal_odc.toml

RTL := $(sort $(wildcard rtl/*.v))
SDC := $(sort $(wildcard flow/sdc/*.sdc))
COMMON := flow/scripts/common.tcl

.PHONY: cts route eco final gds handoff bist-netlist bist-rtl sparse antenna-strict fill-timing setup-margin clock-slew output-window all ci model-check four-state reset-write bench size early check-floorplan scan-check synth floorplan pdn place signoff clean FORCE

all: place

# Content stamps: a stage reruns when the content of its inputs changes
$(STAMPS)/synth: FORCE
	@STAMP_EXTRA="NUM_WIDTHS=$(NUM_WIDTHS)" tools/stamp.sh $@ $(RTL) flow/config.mk $(SDC)

$(STAMPS)/floorplan: FORCE
	@tools/stamp.sh $@ flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl $(COMMON) $(SDC)

$(STAMPS)/pdn: FORCE
	@tools/stamp.sh $@ flow/scripts/pdn.tcl $(COMMON)

$(STAMPS)/place: FORCE
	@tools/stamp.sh $@ flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(COMMON) $(SDC)

# Model, tables and directed cases
model-check:
	python3 model/test_model.py
	python3 tools/gen_settle_table.py --check
	python3 tools/gen_cases.py --check --num-widths $(NUM_WIDTHS)

# Resets at each phase of a gamma and a position write: no macro input moves
# while its enable is high, and no other table entry changes
reset-write:
	tests/reset_write/run.sh build/reset_write

# Bench on the RTL, and the planted faults that it or an own test must catch,
# through the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage,faults --out build/signoff_bench

# Synthesis through ORFS, then our own stages
synth: $(BUILD)/1_synth.odb
$(BUILD)/1_synth.odb: $(STAMPS)/synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_WIDTHS=$(NUM_WIDTHS) synth

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(STAMPS)/floorplan
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/place
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/4_place.log

# Four-state Icarus run: no output unknown after reset
four-state:
	tests/four_state/run.sh build/four_state

# Cell count of the synthesised netlist against the planned size
size: $(BUILD)/1_synth.odb
	$(SIGNOFF) --only size --out build/signoff_size

# Clock trees, routing and GDS; not part of CI
STAGE_COMMON := $(COMMON) flow/scripts/corners.tcl flow/scripts/clock_report.tcl $(SDC)

$(STAMPS)/cts: FORCE
	@tools/stamp.sh $@ flow/scripts/cts.tcl flow/scripts/clock_pads.tcl flow/scripts/clock_nets.tcl flow/scripts/output_window.tcl flow/scripts/test_hold.tcl $(STAGE_COMMON)

$(STAMPS)/route: FORCE
	@tools/stamp.sh $@ flow/scripts/route.tcl flow/scripts/test_hold.tcl flow/scripts/detail_route.tcl $(STAGE_COMMON)

$(STAMPS)/eco: FORCE
	@tools/stamp.sh $@ flow/scripts/extract.tcl flow/scripts/eco_find.tcl flow/scripts/eco.tcl $(STAGE_COMMON)

$(STAMPS)/final: FORCE
	@tools/stamp.sh $@ flow/scripts/final.tcl flow/scripts/final_slew.tcl flow/scripts/sram_loads.tcl $(STAGE_COMMON)

# The out_clk_fwd leaf delay and its bist tap are measured at each corner in
# a session of their own, because with several corners loaded the forwarded
# clock's latency mixes them. The func and bist sessions of a corner run side
# by side on two threads each. The window is read again in every mode once the
# test modes are repaired.
WINDOW_MODES := func scan bist
WINDOW_MEASURE_MODES := func bist
WINDOW_CORNERS := slow typ fast

cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(STAMPS)/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/5_1_cts.log
	for corner in $(WINDOW_CORNERS); do \
		for mode in $(WINDOW_MEASURE_MODES); do \
			STEP=measure MODE=$$mode CORNER=$$corner openroad -exit -no_init -threads 2 flow/scripts/output_window.tcl \
				> $(BUILD)/5_2_window_measure_$${mode}_$$corner.log 2>&1 & \
		done; \
		for mode in $(WINDOW_MEASURE_MODES); do \
			wait -n || { echo "output window measure failed at $$corner" >&2; exit 1; }; \
		done; \
		grep -h " corner, " $(BUILD)/5_2_window_measure_*_$$corner.log; \
	done
	STEP=insert $(OPENROAD) flow/scripts/output_window.tcl 2>&1 | tee $(BUILD)/5_2_window_insert.log
	MODE=bist $(OPENROAD) flow/scripts/test_hold.tcl 2>&1 | tee $(BUILD)/5_3_bist_hold.log
	MODE=scan $(OPENROAD) flow/scripts/test_hold.tcl 2>&1 | tee $(BUILD)/5_3_scan_hold.log
	failed=""; \
	for mode in $(WINDOW_MODES); do for corner in $(WINDOW_CORNERS); do \
		STEP=report MODE=$$mode CORNER=$$corner $(OPENROAD) flow/scripts/output_window.tcl 2>&1 \
			| tee $(BUILD)/5_4_window_$${mode}_$$corner.log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "output window failed:$$failed" >&2; exit 1; fi

# Global route with repair in every mode, then detailed routing on eight
# threads, which is most of the run time.
route: $(BUILD)/6_2_droute.odb
$(BUILD)/6_2_droute.odb: $(BUILD)/5_cts.odb $(STAMPS)/route
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/6_1_route.log
	MODE=bist STAGE=grt $(OPENROAD) flow/scripts/test_hold.tcl 2>&1 | tee $(BUILD)/6_1_bist_hold.log
	MODE=scan STAGE=grt $(OPENROAD) flow/scripts/test_hold.tcl 2>&1 | tee $(BUILD)/6_1_scan_hold.log
	openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/detail_route.tcl 2>&1 | tee $(BUILD)/6_2_detail_route.log

# ECO on the routed database, in two rounds: the misses of each mode at each
# corner, each read in a session of its own as sign-off reads them, then one
# session that mends them and routes the touched nets. The second round finds
# what the first one's routing left.
ECO_MODES := func scan bist
ECO_CORNERS := slow typ fast

eco: $(BUILD)/6_2_eco.odb
$(BUILD)/6_2_eco.odb: $(BUILD)/6_2_droute.odb $(STAMPS)/eco
	input=6_2_droute; \
	for round in 1 2; do \
		STAGE=$$input $(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/$${input}_extract.log 2>&1; \
		for mode in $(ECO_MODES); do \
			for corner in $(ECO_CORNERS); do \
				STAGE=$$input MODE=$$mode CORNER=$$corner openroad -exit -no_init -threads 1 \
					flow/scripts/eco_find.tcl > $(BUILD)/$${input}_misses_$${mode}_$$corner.log 2>&1 & \
			done; \
			wait -n; wait -n; wait -n; \
		done; \
		for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
			grep -q "^ECO list for $$mode at $$corner:" $(BUILD)/$${input}_misses_$${mode}_$$corner.log \
				|| { echo "eco_find failed for $$mode at $$corner on $$input" >&2; exit 1; }; \
		done; done; \
		STAGE=$$input OUTPUT=6_2_eco_$$round openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl \
			2>&1 | tee $(BUILD)/6_2_eco_$$round.log; \
		input=6_2_eco_$$round; \
	done
	cp $(BUILD)/6_2_eco_2.odb $(BUILD)/6_2_eco.odb

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/6_2_eco.odb $(STAMPS)/final
	openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/6_3_final.log
	$(OPENROAD) flow/scripts/sram_loads.tcl 2>&1 | tee $(BUILD)/6_3_sram_loads.log

# The stream first, then the seal ring and the tiled metal fill
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/scripts/gds.py flow/scripts/gds_finish.py
	mkdir -p $(BUILD)/objects
	klayout -zz -r flow/scripts/gds.py -rd build=$(BUILD)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r flow/scripts/gds_finish.py -rd build=$(BUILD)

# Hand-off views of the routed design, each then read back by the tool that
# consumes it: the physical views and models in one session, then the timing
# views at each corner in each mode, one pair a session as at sign-off
HANDOFF := build/handoff
HANDOFF_VIEWS := abstract sdc_func sdc_scan sdc_bist lib_slow lib_typ lib_fast
HANDOFF_READS := views $(foreach corner,slow typ fast,$(addprefix $(corner)_,func scan bist))

handoff: $(BUILD)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for view in $(HANDOFF_VIEWS); do \
		COMAL_BUILD=$(BUILD) VIEW=$$view HANDOFF=$(HANDOFF) $(OPENROAD) flow/scripts/handoff.tcl 2>&1 \
			| tee $(HANDOFF)/$$view.log; \
	done
	cp $(BUILD)/6_final.gds $(HANDOFF)/comal_odc.gds
	cp $(BUILD)/6_final_slow.spef $(HANDOFF)/comal_odc_slow.spef
	cp $(BUILD)/6_final.spef $(HANDOFF)/comal_odc_typ.spef
	cp $(BUILD)/6_final_fast.spef $(HANDOFF)/comal_odc_fast.spef
	$(OPENROAD) -python tools/scan_chains.py $(BUILD)/6_final.odb --record $(BUILD)/scan_chains.txt \
		--out $(HANDOFF) 2>&1 | tee $(HANDOFF)/scan_chains.log
	$(OPENROAD) -python tools/pinout.py $(BUILD)/6_final.odb --out $(HANDOFF)/comal_odc_pinout.csv \
		--check doc/pinout.csv 2>&1 | tee $(HANDOFF)/pinout.log
	for read in $(HANDOFF_READS); do \
		COMAL_BUILD=$(BUILD) READ=$$read HANDOFF=$(HANDOFF) $(OPENROAD) flow/scripts/handoff_read.tcl 2>&1 \
			| tee $(HANDOFF)/read_$$read.log; \
	done
	grep -h '^read back' $(HANDOFF)/read_*_*.log

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out build/signoff_early

check-floorplan: $(BUILD)/4_place.odb
	openroad -exit -no_init -threads $(THREADS) -python flow/scripts/check_floorplan.py $(BUILD)/4_place.odb

# Scan shift through all eight chains of the placed netlist
scan-check: $(BUILD)/4_place.odb
	COMAL_BUILD=$(BUILD) python3 tools/scan_shift.py

# Memory BIST on the routed netlist, clean and with a stuck-at bit in each SRAM,
# with flop delays alone and with the final layout's SDF at the slow and fast corners
bist-netlist: $(BUILD)/6_final.odb
	tests/bist_netlist/run.sh --jobs 4 $(BUILD)/6_final.v build/bist_netlist all
	tests/bist_netlist/run.sh --corner slow --jobs 4 $(BUILD)/6_final.v build/bist_netlist_slow all
	tests/bist_netlist/run.sh --corner fast --jobs 4 $(BUILD)/6_final.v build/bist_netlist_fast all

# Memory BIST on the RTL, clean and with a stuck-at bit in each SRAM
bist-rtl:
	tests/bist_netlist/run.sh --jobs 4 rtl build/bist_rtl all

# The sparse case on the RTL in Icarus: one-pixel lines and single state fills
sparse:
	tests/sparse/run.sh build/sparse

# Antenna ratios on the final GDS, with a diode counted only on the layers
# that join it, the wire and gates inside the SRAMs included
antenna-strict: $(BUILD)/6_final.gds
	python3 tools/antenna_strict.py $(BUILD) --work build/antenna_strict

# Slew at every clock-network pin from the clock pads to the clock pins, every mode and corner
clock-slew: $(BUILD)/6_final.odb
	COMAL_BUILD=$(BUILD) python3 tools/clock_slew.py --work build/clock_slew

# Output window on the final layout: every bit at least +0.3 ns of setup and
# hold at every corner in every mode, each mode and corner in a session of its own
output-window: $(BUILD)/6_final.odb
	@failed=""; \
	for corner in $(WINDOW_CORNERS); do \
		for mode in $(WINDOW_MODES); do \
			STEP=final MODE=$$mode CORNER=$$corner COMAL_BUILD=$(BUILD) openroad -exit -no_init -threads 2 \
				flow/scripts/output_window.tcl > build/output_window_$${mode}_$$corner.log 2>&1 & \
		done; \
		for mode in $(WINDOW_MODES); do wait -n || true; done; \
		for mode in $(WINDOW_MODES); do \
			grep -h "^output window\|^  " build/output_window_$${mode}_$$corner.log || true; \
			grep -q "^output window final $$mode $$corner: PASS" build/output_window_$${mode}_$$corner.log \
				|| failed="$$failed $$mode/$$corner"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "output window failed:$$failed" >&2; exit 1; fi; \
	echo "output window: PASS in every mode at every corner"

# Slow-corner setup of at least +0.40 ns in func and bist on the final layout
setup-margin: $(BUILD)/6_final.odb
	COMAL_BUILD=$(BUILD) python3 tools/setup_margin.py --work build/setup_margin

# Slow-corner setup in every mode with the GDS fill extracted as grounded wires
fill-timing: $(BUILD)/6_final.gds
	$$PYTHON_EXE tools/fill_timing.py $(BUILD) --work build/fill_timing

# What CI runs on every landing
ci: model-check four-state reset-write bist-rtl sparse bench size place early check-floorplan scan-check

# The whole sign-off from a clean build: every stage to the GDS with seal ring
# and fill, the hand-off views, the sign-off command and the project's own
# checks on the final layout. Every check runs, and the target fails if any
# one failed.
FINAL := $(BUILD)/6_final

signoff: gds handoff
	@failed=""; \
	python3 tools/antenna_strict.py $(BUILD) --work build/antenna_strict > build/antenna_strict.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) --record --out build/signoff || failed="$$failed sign-off"; \
	openroad -exit -no_init -threads $(THREADS) -python flow/scripts/check_floorplan.py $(FINAL).odb || failed="$$failed floorplan"; \
	COMAL_BUILD=$(BUILD) python3 tools/scan_shift.py --odb $(FINAL).odb --work build/scan_final || failed="$$failed scan-shift"; \
	tests/four_state/run.sh build/four_state || failed="$$failed four-state"; \
	tests/reset_write/run.sh build/reset_write || failed="$$failed reset-write"; \
	openroad -exit -no_init -python tools/check_spares.py $(FINAL).odb || failed="$$failed spares"; \
	openroad -exit -no_init -python tools/check_decap.py $(FINAL).odb || failed="$$failed decap"; \
	$$PYTHON_EXE tools/check_tm2_spacing.py $(FINAL).gds || failed="$$failed topmetal2"; \
	COMAL_BUILD=$(BUILD) python3 tools/setup_margin.py --work build/setup_margin || failed="$$failed setup-margin"; \
	$$PYTHON_EXE tools/fill_timing.py $(BUILD) --work build/fill_timing || failed="$$failed fill-timing"; \
	COMAL_BUILD=$(BUILD) python3 tools/clock_slew.py --work build/clock_slew || failed="$$failed clock-slew"; \
	$(MAKE) --no-print-directory output-window || failed="$$failed output-window"; \
	tests/bist_netlist/run.sh --jobs 4 $(FINAL).v build/bist_netlist all || failed="$$failed bist"; \
	tests/bist_netlist/run.sh --corner slow --jobs 4 $(FINAL).v build/bist_netlist_slow all || failed="$$failed bist-slow"; \
	tests/bist_netlist/run.sh --corner fast --jobs 4 $(FINAL).v build/bist_netlist_fast all || failed="$$failed bist-fast"; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	cat build/antenna_strict.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf $(BUILD) $(STAMPS) build/signoff_*

FORCE:
