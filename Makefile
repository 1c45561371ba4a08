# ----------------------------------------------------------------------------
# Makefile : Galago-PEA synthesis, checks and layout
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON    ?= python3
SIGNOFF   ?= signoff
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_DIR SYNTH_THREADS

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES   := rtl/galago_pkg.sv $(filter-out rtl/galago_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := tb/models/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard tb/*.sv))
BENCH_TESTS := workload conv1x1 drain_stall edge_cases ahb compute_reset random \
               fabric_reset bank_conflict tap_evict latency layer_order

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := build/synth
TILE_NET  := $(SYNTH_DIR)/galago_tile/synth.v
TOP_NET   := $(SYNTH_DIR)/galago_pea/synth.v
TILE_LIB  := build/galago_tile/abstract/galago_tile_ss.lib

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: $(TILE_NET)
synth-top: $(TOP_NET)

$(TILE_NET): $(RTL_FILES) constraints/galago_tile_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_RUN) galago_tile $(@D) constraints/galago_tile_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

# The tile stays a black box at the top. Its SS abstract times it where one
# has been written, but is no prerequisite, so that synthesis never starts
# the tile's layout.
$(TOP_NET): $(RTL_FILES) constraints/galago_pea_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=galago_tile SYNTH_MACRO_LIBS="$(wildcard $(TILE_LIB))" \
	$(SYNTH_RUN) galago_pea $(@D) constraints/galago_pea_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
.PHONY: lint bench
lint:
	$(LINT_RUN) --top galago_pea $(RTL_FILES)

bench:
	@mkdir -p build/bench
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    $(SIM_RUN) $(RTL_FILES) $(BENCH_FILES) --top galago_pea_tb +test=$$test \
	        > build/bench/$$test.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && tail -n 1 build/bench/$$test.log | grep -q '^BENCH PASS'; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test (build/bench/$$test.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Early sign-off of the constraints
# ----------------------------------------------------------------------------
# The layout flow may point these at a placed DEF of each level.
EARLY_TILE ?= $(TILE_NET)
EARLY_TOP  ?= $(TOP_NET)

.PHONY: early early-tile early-top
early: early-tile early-top

early-tile: $(EARLY_TILE)
	$(SIGNOFF) run signoff/galago_tile.toml -j 4 --early $(EARLY_TILE)

early-top: $(EARLY_TOP)
	$(SIGNOFF) run signoff/galago_pea.toml -j 4 --early $(EARLY_TOP)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Release 2.1 hands off the routed 2.0 top with ECO 2 in its metal layers
# (eco/eco.mk), whose sign-off reads the 2.0 top's DEF only as its [frozen]
# start. HANDOFF_TOP_DIR=build/galago_pea with the 2.0 top's sign-off folder
# and configuration, and an empty HANDOFF_REFERENCE, hand off release 2.0.
HANDOFF_TOP_DIR     ?= build/eco/galago_pea
HANDOFF_TOP_SIGNOFF ?= build/eco_signoff
HANDOFF_TOP_CONFIG  ?= signoff/galago_pea_eco.toml
HANDOFF_REFERENCE   ?= build/galago_pea/final.def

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

check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: build/galago_tile/4_place.odb
	$(PYTHON) scripts/check_floorplan.py galago_tile build/galago_tile/4_place.def
check-floorplan-top: build/galago_pea/4_place.odb
	$(PYTHON) scripts/check_floorplan.py galago_pea build/galago_pea/4_place.def

# Landing checks; signoff/pending lists the misses that may stand
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Checks on the final layouts
# ----------------------------------------------------------------------------
STA ?= sta

# Whole sign-off runs, whose parasitics the flat timing reads
TILE_REPORT  := build/tile_signoff/report.json
TOP_REPORT   := build/top_signoff/report.json

.PHONY: equivalence-tile equivalence-top vt-mix flat-timing flat-timing-ss flat-timing-ff \
        flat-timing-tile-ss flat-timing-tile-ff

equivalence-tile: build/galago_tile/7_final.odb
	$(EQUIV_RUN) galago_tile
equivalence-top: build/galago_pea/7_final.odb
	$(EQUIV_RUN) galago_pea

vt-mix: build/galago_tile/7_final.odb build/galago_pea/7_final.odb
	$(PYTHON) scripts/vt_mix.py build/galago_tile/final.v build/galago_pea/final.v

# Hold cells of the top by interface, and every scan chain hop of each level
# by the clock branches it joins, at FF on the routed extraction
.PHONY: scan-hops
scan-hops: build/galago_tile/scan_hops.txt build/galago_pea/scan_hops.txt build/galago_pea/hold_cells.txt

# $(1) level, $(2) its make variables for the layout scripts
define scan_hops_rule
build/$(1)/scan_hops.csv: build/$(1)/7_final.odb build/$(1)/7_final_rcx.spef scripts/scan_hops.tcl
	HOPS_LEVEL=$(1) HOPS_STAGE=7_final HOPS_SPEF=build/$(1)/7_final_rcx.spef HOPS_OUT=$$@.tmp \
	  $$($(2)) $$(PNR_RUN) scripts/scan_hops.tcl > build/$(1)/scan_hops.log 2>&1 \
	  || { tail -20 build/$(1)/scan_hops.log; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call scan_hops_rule,galago_tile,TILE_ENV))
$(eval $(call scan_hops_rule,galago_pea,TOP_ENV))

build/%/scan_hops.txt: build/%/scan_hops.csv scripts/scan_hop_classes.py
	$(PYTHON) scripts/scan_hop_classes.py $< > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

build/galago_pea/hold_cells.txt: build/galago_pea/7_final.odb build/galago_tile/views/galago_tile.lef \
                                 scripts/hold_cells.py
	$(PYTHON) scripts/hold_cells.py build/galago_pea/final.v build/galago_tile/views/galago_tile.lef \
	  > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

flat-timing: flat-timing-ss flat-timing-ff
# Phony targets take no pattern rule, so each corner has its own.
define flat_timing_rules
flat-timing-$(1): $(TOP_REPORT)
	FLAT_CORNER=$(1) FLAT_TOP=galago_pea $$(STA) -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
flat-timing-tile-$(1): $(TILE_REPORT)
	FLAT_CORNER=$(1) FLAT_TOP=galago_tile $$(STA) -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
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

$(TILE_REPORT): build/galago_tile/7_final.odb build/galago_tile/final.gds \
                $(TILE_VIEW_LIBS) $(RTL_FILES) $(BENCH_FILES) signoff/galago_tile.toml
	$(SIGNOFF) run signoff/galago_tile.toml -j $(SIGNOFF_JOBS) --record --out $(@D)

$(TOP_REPORT): $(TILE_REPORT) build/galago_pea/7_final.odb build/galago_pea/final.gds \
               $(TOP_SOURCES_CHECK) $(RTL_FILES) $(BENCH_FILES) signoff/galago_pea.toml \
               signoff/galago_pea.common.toml
	$(SIGNOFF) run signoff/galago_pea.toml -j $(SIGNOFF_JOBS) --record --out $(@D)

signoff-own: tile_scan_check top_scan_check equivalence-tile equivalence-top flat-timing vt-mix xprop

# ----------------------------------------------------------------------------
# Drain idle at the ends of the CYCLES window
# ----------------------------------------------------------------------------
# The testbench checks at every layer that the drain holds no beat at the
# CYCLES window's start edge or in its last two cycles. This target runs
# test=drain_stall on a copy of the sources with a beat after the layer's
# last drain_last, and passes only when that run fails on the check.
CLAIM_PROBE_DIR   ?= build/claim_probe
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
