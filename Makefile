# ----------------------------------------------------------------------------
# Makefile : Galago-PEA synthesis, checks and layout
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON    ?= python3
SIGNOFF   ?= signoff
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_DIR SYNTH_THREADS

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE names a speed grade other than the 1.2 GHz one (make GRADE=1375).
# Its constraints, design files, sign-off configurations and flow settings
# carry the grade in their names, and it builds in a folder of its own, so
# that both grades build side by side.
GRADE ?=
ifeq ($(GRADE),)
GRADE_TAG :=
BUILD     := build
else
GRADE_TAG := _$(GRADE)
BUILD     := build/$(GRADE)
endif
export FLOW_GRADE := $(GRADE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES   := rtl/galago_pkg.sv $(filter-out rtl/galago_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := tb/models/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard tb/*.sv))
BENCH_TESTS := workload conv1x1 drain_stall edge_cases ahb compute_reset random \
               fabric_reset bank_conflict tap_evict latency layer_order withdraw busy_done \
               start_ignored start_dropped reset_offer

# Unit testbenches of single units, beside the block's testbench
include tests/unit/unit.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth
TILE_NET  := $(SYNTH_DIR)/galago_tile/synth.v
TOP_NET   := $(SYNTH_DIR)/galago_pea/synth.v
TILE_LIB  := $(BUILD)/galago_tile/abstract/galago_tile_ss.lib

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: $(TILE_NET)
synth-top: $(TOP_NET)

$(TILE_NET): $(RTL_FILES) constraints/galago_tile$(GRADE_TAG)_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_RUN) galago_tile $(@D) constraints/galago_tile$(GRADE_TAG)_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

# The tile stays a black box at the top. Its SS abstract times it where one
# has been written, but is no prerequisite, so that synthesis never starts
# the tile's layout.
$(TOP_NET): $(RTL_FILES) constraints/galago_pea$(GRADE_TAG)_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=galago_tile SYNTH_MACRO_LIBS="$(wildcard $(TILE_LIB))" \
	$(SYNTH_RUN) galago_pea $(@D) constraints/galago_pea$(GRADE_TAG)_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
# The bench takes the compute clock's period from the grade's design file
DESIGN_TOP     := $(if $(GRADE),designs/galago_pea$(GRADE_TAG).json,design.json)
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_TOP))

.PHONY: lint bench bench-workload
lint:
	$(LINT_RUN) --top galago_pea $(RTL_FILES)

bench:
	@mkdir -p $(BUILD)/bench
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    $(SIM_RUN) $(RTL_FILES) $(BENCH_FILES) --top galago_pea_tb +test=$$test \
	        +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/bench/$$test.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && tail -n 1 $(BUILD)/bench/$$test.log | grep -q '^BENCH PASS'; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test (build/bench/$$test.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Sustained workload at the grade's clock, its figure beside the period
bench-workload:
	@mkdir -p $(BUILD)/bench
	$(SIM_RUN) $(RTL_FILES) $(BENCH_FILES) --top galago_pea_tb +test=workload \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/bench/workload.log 2>&1 \
	    && tail -n 1 $(BUILD)/bench/workload.log | grep -q '^BENCH PASS' \
	    || { tail -n 20 $(BUILD)/bench/workload.log; exit 1; }
	@grep -q '^FIGURE mac_utilization_pct' $(BUILD)/bench/workload.log \
	    || { echo "FAIL bench-workload: no utilization figure"; exit 1; }
	@echo "clk period_ns $(BENCH_PERIOD_NS)  $$(grep '^FIGURE mac_utilization_pct' $(BUILD)/bench/workload.log)"

# ----------------------------------------------------------------------------
# Early sign-off of the constraints
# ----------------------------------------------------------------------------
# The layout flow may point these at a placed DEF of each level.
EARLY_TILE ?= $(TILE_NET)
EARLY_TOP  ?= $(TOP_NET)

.PHONY: early early-tile early-top
early: early-tile early-top

early-tile: $(EARLY_TILE)
	$(SIGNOFF) run signoff/galago_tile$(GRADE_TAG).toml -j 4 --early $(EARLY_TILE)

early-top: $(EARLY_TOP)
	$(SIGNOFF) run signoff/galago_pea$(GRADE_TAG).toml -j 4 --early $(EARLY_TOP)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
-include flow/flow.mk

-include eco/eco.mk

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
.PHONY: model-test xprop xprop-tile xprop-top check-floorplan check-floorplan-tile check-floorplan-top ci

model-test:
	$(PYTHON) model/test_model.py

xprop: xprop-tile xprop-top
xprop-tile:
	$(XPROP_RUN) galago_tile
xprop-top:
	$(XPROP_RUN) galago_pea

# The top is checked with the tile LEF of its own grade
FLOORPLAN_CHECK    := $(PYTHON) scripts/check_floorplan.py
FLOORPLAN_TILE_LEF  = --lef $(TOP_TILE_VIEWS)/galago_tile.lef

check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(BUILD)/galago_tile/4_place.odb
	$(FLOORPLAN_CHECK) galago_tile $(BUILD)/galago_tile/4_place.def
check-floorplan-top: $(BUILD)/galago_pea/4_place.odb
	$(FLOORPLAN_CHECK) galago_pea $(BUILD)/galago_pea/4_place.def $(FLOORPLAN_TILE_LEF)

# Landing checks; signoff/pending lists the misses that may stand
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Checks on the final layouts
# ----------------------------------------------------------------------------
STA ?= sta

# Whole sign-off runs, whose parasitics the flat timing reads
TILE_REPORT  := $(BUILD)/tile_signoff/report.json
TOP_REPORT   := $(BUILD)/top_signoff/report.json

.PHONY: equivalence-tile equivalence-top vt-mix flat-timing flat-timing-ss flat-timing-ff \
        flat-timing-tile-ss flat-timing-tile-ff

equivalence-tile: $(BUILD)/galago_tile/7_final.odb
	EQUIV_STAGES=$(SYNTH_DIR)/galago_tile/stages \
	  $(EQUIV_RUN) galago_tile $(BUILD)/galago_tile/final.v $(BUILD)/equivalence/galago_tile
equivalence-top: $(BUILD)/galago_pea/7_final.odb
	EQUIV_STAGES=$(SYNTH_DIR)/galago_pea/stages \
	  $(EQUIV_RUN) galago_pea $(BUILD)/galago_pea/final.v $(BUILD)/equivalence/galago_pea

vt-mix: $(BUILD)/galago_tile/7_final.odb $(BUILD)/galago_pea/7_final.odb
	$(PYTHON) scripts/vt_mix.py $(BUILD)/galago_tile/final.v $(BUILD)/galago_pea/final.v

# Hold cells of the top by interface, and every scan chain hop of each level
# by the clock branches it joins, at FF on the routed extraction
.PHONY: scan-hops
scan-hops: $(BUILD)/galago_tile/scan_hops.txt $(BUILD)/galago_pea/scan_hops.txt $(BUILD)/galago_pea/hold_cells.txt

# $(1) level, $(2) its make variables for the layout scripts
define scan_hops_rule
$(BUILD)/$(1)/scan_hops.csv: $(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final_rcx.spef scripts/scan_hops.tcl
	HOPS_LEVEL=$(1) HOPS_STAGE=7_final HOPS_SPEF=$(BUILD)/$(1)/7_final_rcx.spef HOPS_OUT=$$@.tmp \
	  $$($(2)) $$(PNR_RUN) scripts/scan_hops.tcl > $(BUILD)/$(1)/scan_hops.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/scan_hops.log; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call scan_hops_rule,galago_tile,TILE_ENV))
$(eval $(call scan_hops_rule,galago_pea,TOP_ENV))

$(BUILD)/%/scan_hops.txt: $(BUILD)/%/scan_hops.csv scripts/scan_hop_classes.py
	$(PYTHON) scripts/scan_hop_classes.py $< > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(BUILD)/galago_pea/hold_cells.txt: $(BUILD)/galago_pea/7_final.odb $(BUILD)/galago_tile/views/galago_tile.lef \
                                 scripts/hold_cells.py
	$(PYTHON) scripts/hold_cells.py $(BUILD)/galago_pea/final.v $(BUILD)/galago_tile/views/galago_tile.lef \
	  > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

flat-timing: flat-timing-ss flat-timing-ff
# Phony targets take no pattern rule, so each corner has its own.
FLAT_ENV = FLAT_TILE_DIR=$(BUILD)/galago_tile FLAT_TOP_DIR=$(BUILD)/galago_pea \
           FLAT_TILE_SPEF=$(BUILD)/tile_signoff/parasitics/$$$$(echo $(1) | tr a-z A-Z).spef \
           FLAT_TOP_SPEF=$(BUILD)/top_signoff/parasitics/$$$$(echo $(1) | tr a-z A-Z).spef \
           FLAT_WORK_DIR=$(BUILD)/flat_timing

define flat_timing_rules
flat-timing-$(1): $(TOP_REPORT)
	FLAT_CORNER=$(1) FLAT_TOP=galago_pea FLAT_SDC=constraints/galago_pea$(GRADE_TAG)_func.sdc $(FLAT_ENV) \
	  $$(STA) -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
flat-timing-tile-$(1): $(TILE_REPORT)
	FLAT_CORNER=$(1) FLAT_TOP=galago_tile FLAT_SDC=constraints/galago_tile$(GRADE_TAG)_func.sdc $(FLAT_ENV) \
	  $$(STA) -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
endef
$(foreach corner,ss ff,$(eval $(call flat_timing_rules,$(corner))))

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# make signoff builds both levels to GDS from the committed sources, runs the
# sign-off command whole on the tile and then on the top (which reads the
# tile's report), and then the project's own checks on the final layouts.
# Each level's verdict is recorded in runs/signoff.csv. SIGNOFF_JOBS sets the
# command's parallel jobs.
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-tile signoff-top signoff-own

signoff: signoff-top signoff-own
signoff-tile: $(TILE_REPORT)
signoff-top: $(TOP_REPORT)

$(TILE_REPORT): $(BUILD)/galago_tile/7_final.odb $(BUILD)/galago_tile/final.gds \
                $(TILE_VIEW_LIBS) $(RTL_FILES) $(BENCH_FILES) signoff/galago_tile$(GRADE_TAG).toml
	$(SIGNOFF) run signoff/galago_tile$(GRADE_TAG).toml -j $(SIGNOFF_JOBS) --record --out $(@D)

$(TOP_REPORT): $(TILE_REPORT) $(BUILD)/galago_pea/7_final.odb $(BUILD)/galago_pea/final.gds \
               $(TOP_SOURCES_CHECK) $(RTL_FILES) $(BENCH_FILES) signoff/galago_pea$(GRADE_TAG).toml \
               signoff/galago_pea$(GRADE_TAG).common.toml
	$(SIGNOFF) run signoff/galago_pea$(GRADE_TAG).toml -j $(SIGNOFF_JOBS) --record --out $(@D)

signoff-own: tile_scan_check top_scan_check equivalence-tile equivalence-top flat-timing vt-mix xprop \
             irq-driver check-floorplan-final

# Utilization, channels, pins and chains of the routed layouts
.PHONY: check-floorplan-final check-floorplan-final-tile
check-floorplan-final: $(BUILD)/galago_tile/7_final.odb $(BUILD)/galago_pea/7_final.odb
	@status=0; \
	$(FLOORPLAN_CHECK) galago_tile $(BUILD)/galago_tile/final.def || status=1; \
	$(FLOORPLAN_CHECK) galago_pea $(BUILD)/galago_pea/final.def $(FLOORPLAN_TILE_LEF) || status=1; \
	exit $$status

# FLOORPLAN_ONLY or FLOORPLAN_SKIP names items of the check (utilization) that
# alone decide the result or stay out of it. A listed miss can then stand
# under its own key while the other items still count.
FLOORPLAN_ONLY ?=
FLOORPLAN_SKIP ?=
check-floorplan-final-tile: $(BUILD)/galago_tile/7_final.odb
	$(FLOORPLAN_CHECK) galago_tile $(BUILD)/galago_tile/final.def \
	  $(addprefix --only ,$(FLOORPLAN_ONLY)) $(addprefix --skip ,$(FLOORPLAN_SKIP))

# Both grades, side by side with make -j2 signoff-grades
.PHONY: signoff-grades signoff-grade-1200 signoff-grade-1375
signoff-grades: signoff-grade-1200 signoff-grade-1375
signoff-grade-1200: grade-references
	$(MAKE) signoff GRADE=
signoff-grade-1375: grade-references
	$(MAKE) signoff GRADE=1375

# The 1.2 GHz floorplans whose pins the grade takes, built once before both
.PHONY: grade-references
grade-references:
	$(MAKE) GRADE= build/galago_tile/1_floorplan.odb build/galago_pea/1_floorplan.odb

# ----------------------------------------------------------------------------
# Drain idle at the ends of the CYCLES window
# ----------------------------------------------------------------------------
# The testbench checks at every layer that the drain holds no beat at the
# CYCLES window's start edge or in its last two cycles. This target runs
# test=drain_stall on a copy of the sources with a beat after the layer's
# last drain_last, and passes only when that run fails on the check.
CLAIM_PROBE_DIR   ?= $(BUILD)/claim_probe
CLAIM_PROBE_PATCH := tests/cases/drain_last_early.patch
CLAIM_PROBE_TEXT  := of the CYCLES window

.PHONY: bench-claim-probe
bench-claim-probe:
	rm -rf $(CLAIM_PROBE_DIR)
	mkdir -p $(CLAIM_PROBE_DIR)
	cp -r rtl tb $(CLAIM_PROBE_DIR)/
	patch -p1 -d $(CLAIM_PROBE_DIR) --no-backup-if-mismatch --quiet < $(CLAIM_PROBE_PATCH)
	@if $(SIM_RUN) $(addprefix $(CLAIM_PROBE_DIR)/,$(RTL_FILES) $(BENCH_FILES)) --top galago_pea_tb \
	        +test=drain_stall > $(CLAIM_PROBE_DIR)/drain_stall.log 2>&1 \
	    && tail -n 1 $(CLAIM_PROBE_DIR)/drain_stall.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL bench-claim-probe: test=drain_stall passed on the patched copy"; exit 1; \
	fi
	@grep '$(CLAIM_PROBE_TEXT)' $(CLAIM_PROBE_DIR)/drain_stall.log \
	    || { echo "FAIL bench-claim-probe: test=drain_stall failed without the window check"; exit 1; }
	@echo "PASS bench-claim-probe ($(CLAIM_PROBE_DIR)/drain_stall.log)"

# ----------------------------------------------------------------------------
# Weight valid copies through a compute reset
# ----------------------------------------------------------------------------
# test=reset_offer must fail at the drain port, in a checked layer after a
# compute reset, on a copy whose per-tile weight valid register keeps its
# value through the reset
RESET_PROBE_DIR   ?= $(BUILD)/reset_probe
RESET_PROBE_PATCH := tests/cases/wgt_valid_reset_kept.patch
RESET_PROBE_TEXT  := ^ERROR [0-9]* ps: tile [0-9]* \(step\|slot\)

.PHONY: reset-probe
reset-probe:
	rm -rf $(RESET_PROBE_DIR)
	mkdir -p $(RESET_PROBE_DIR)
	cp -r rtl tb $(RESET_PROBE_DIR)/
	patch -p1 -d $(RESET_PROBE_DIR) --no-backup-if-mismatch --quiet < $(RESET_PROBE_PATCH)
	@if $(SIM_RUN) $(addprefix $(RESET_PROBE_DIR)/,$(RTL_FILES) $(BENCH_FILES)) --top galago_pea_tb \
	        +test=reset_offer > $(RESET_PROBE_DIR)/reset_offer.log 2>&1 \
	    && tail -n 1 $(RESET_PROBE_DIR)/reset_offer.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL reset-probe: test=reset_offer passed with the weight valid copies kept through reset"; exit 1; \
	fi
	@grep -m 3 '$(RESET_PROBE_TEXT)' $(RESET_PROBE_DIR)/reset_offer.log \
	    || { echo "FAIL reset-probe: test=reset_offer failed without a drain check"; exit 1; }
	@echo "PASS reset-probe ($(RESET_PROBE_DIR)/reset_offer.log)"

# ----------------------------------------------------------------------------
# Speed grade abstracts
# ----------------------------------------------------------------------------
# The 1.375 GHz macros must drop in where the 1.2 GHz ones stand. The LEFs
# are no prerequisites, so that a missing one fails the check rather than
# starting a layout.
LEF_COMPARE := scripts/lef_compare.py

.PHONY: lef-compare lef-compare-test
lef-compare:
	@status=0; \
	$(PYTHON) $(LEF_COMPARE) build/galago_tile/views/galago_tile.lef build/1375/galago_tile/views/galago_tile.lef || status=1; \
	$(PYTHON) $(LEF_COMPARE) build/galago_pea/views/galago_pea.lef build/1375/galago_pea/views/galago_pea.lef || status=1; \
	exit $$status

lef-compare-test:
	$(PYTHON) tests/lef/test_lef_compare.py

# ----------------------------------------------------------------------------
# Interrupt output
# ----------------------------------------------------------------------------
# irq leaves the routed top from a register through buffers alone
DRIVER_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_TILE_VIEWS)/galago_tile.lef
DRIVER_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)

.PHONY: irq-driver irq-probe
irq-driver: $(TOP_STAGES)/7_final.odb scripts/output_driver_check.py
	$(PYTHON) scripts/output_driver_check.py $(TOP_STAGES)/final.v --top galago_pea --port irq \
	  --lef $(DRIVER_LEFS) --liberty $(DRIVER_LIBS)

# test=ahb must fail on the per-edge irq check with the interrupt register
# one hclk edge late
IRQ_PROBE_DIR   ?= $(BUILD)/irq_probe
IRQ_PROBE_PATCH := tests/cases/irq_late.patch
IRQ_PROBE_TEXT  := at an hclk edge where the register model holds

irq-probe:
	rm -rf $(IRQ_PROBE_DIR)
	mkdir -p $(IRQ_PROBE_DIR)
	cp -r rtl tb $(IRQ_PROBE_DIR)/
	patch -p1 -d $(IRQ_PROBE_DIR) --no-backup-if-mismatch --quiet < $(IRQ_PROBE_PATCH)
	@if $(SIM_RUN) $(addprefix $(IRQ_PROBE_DIR)/,$(RTL_FILES) $(BENCH_FILES)) --top galago_pea_tb \
	        +test=ahb > $(IRQ_PROBE_DIR)/ahb.log 2>&1 \
	    && tail -n 1 $(IRQ_PROBE_DIR)/ahb.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL irq-probe: test=ahb passed with the interrupt register one edge late"; exit 1; \
	fi
	@grep -m 3 '$(IRQ_PROBE_TEXT)' $(IRQ_PROBE_DIR)/ahb.log \
	    || { echo "FAIL irq-probe: test=ahb failed without the per-edge irq check"; exit 1; }
	@echo "PASS irq-probe ($(IRQ_PROBE_DIR)/ahb.log)"
