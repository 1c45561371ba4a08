# -----------------------------------------------------------------------------
# handoff.mk : hand-off views, manifest and integrator timing
# -----------------------------------------------------------------------------
HANDOFF             := build/handoff
HANDOFF_RUN         ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_THREADS     ?= 3
HANDOFF_TILE_SIGNOFF ?= build/tile_signoff
HANDOFF_TOP_SIGNOFF  ?= build/top_signoff

# The GDS files default to the flow's. Point these at the files that the
# sign-off read where the GDS has been streamed again since.
HANDOFF_TILE_GDS    ?= $(TILE_GDS)
HANDOFF_TOP_GDS     ?= $(TOP_GDS)

# =============================================================================
# Files, as LEVEL/NAME=SOURCE
# =============================================================================
HANDOFF_TILE_FILES := \
  galago_tile/galago_tile.gds=$(HANDOFF_TILE_GDS) \
  galago_tile/galago_tile.lef=$(TILE_VIEWS)/galago_tile.lef \
  $(foreach corner,$(TILE_CORNERS),galago_tile/galago_tile_$(corner).lib=$(TILE_VIEWS)/galago_tile_$(corner).lib) \
  galago_tile/galago_tile.v=$(TILE_DIR)/final.v \
  galago_tile/galago_tile.def=$(TILE_DIR)/final.def \
  galago_tile/galago_tile_func.sdc=constraints/galago_tile_func.sdc \
  galago_tile/galago_tile_shift.sdc=constraints/galago_tile_shift.sdc \
  galago_tile/scan_chains.txt=$(TILE_DIR)/scan_chains.txt \
  galago_tile/place_slices.py=flow/scripts/place_slices.py \
  galago_tile/registers.txt=$(TILE_DIR)/registers.txt \
  galago_tile/slices.tcl=$(TILE_DIR)/slices.tcl

HANDOFF_TOP_FILES := \
  galago_pea/galago_pea.gds=$(HANDOFF_TOP_GDS) \
  galago_pea/galago_pea.lef=$(TOP_VIEWS)/galago_pea.lef \
  $(foreach corner,$(TILE_CORNERS),galago_pea/galago_pea_$(corner).lib=$(TOP_VIEWS)/galago_pea_$(corner).lib) \
  galago_pea/galago_pea.v=$(TOP_STAGES)/final.v \
  galago_pea/galago_pea.def=$(TOP_STAGES)/final.def \
  galago_pea/galago_pea_func.sdc=constraints/galago_pea_func.sdc \
  galago_pea/galago_pea_shift.sdc=constraints/galago_pea_shift.sdc \
  galago_pea/scan_chains.txt=$(TOP_STAGES)/scan_chains.txt \
  galago_pea/power_sources.toml=$(TOP_STAGES)/power_sources.toml

HANDOFF_COPIES := $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# Parasitics are extracted again from the final DEF by the open OpenROAD, as
# sign-off extracts them, one corner a session
HANDOFF_SPEF := \
  $(foreach corner,$(TILE_CORNERS),galago_tile/galago_tile_$(corner).spef=$(TILE_DIR)/final.def) \
  $(foreach corner,$(TILE_CORNERS),galago_pea/galago_pea_$(corner).spef=$(TOP_STAGES)/final.def)

# Products of the flow's rules. The netlists, DEFs, chains and dumps come
# with each level's final or placement stage.
HANDOFF_BUILT := $(HANDOFF_TILE_GDS) $(TILE_VIEW_LIBS) $(TILE_VIEWS)/galago_tile.lef $(TILE_DIR)/7_final.odb \
                 $(HANDOFF_TOP_GDS) $(TOP_VIEW_LIBS) $(TOP_VIEWS)/galago_pea.lef $(TOP_STAGES)/7_final.odb

# =============================================================================
# Hand-off
# =============================================================================
HANDOFF_MANIFEST_RUN = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --run $(HANDOFF_RUN) \
  --report galago_tile=$(HANDOFF_TILE_SIGNOFF)/report.json \
  --report galago_pea=$(HANDOFF_TOP_SIGNOFF)/report.json \
  --config signoff/galago_pea.toml --macro galago_tile --rules $(ASAP7_DIR)/rcx_patterns.rules \
  $(addprefix --derived ,$(HANDOFF_SPEF)) $(HANDOFF_COPIES)

.PHONY: handoff handoff-manifest
handoff: $(HANDOFF_BUILT) scripts/handoff_spef.tcl scripts/handoff_manifest.py
	rm -rf $(HANDOFF)/galago_tile $(HANDOFF)/galago_pea $(HANDOFF)/logs
	mkdir -p $(HANDOFF)/galago_tile $(HANDOFF)/galago_pea $(HANDOFF)/logs
	@for pair in $(HANDOFF_COPIES); do \
	  cp -p "$${pair#*=}" "$(HANDOFF)/$${pair%%=*}" || exit 1; \
	done
	@for pair in $(HANDOFF_SPEF); do \
	  name=$${pair%%=*}; level=$${name%%/*}; file=$${name#*/}; corner=$${file%.spef}; corner=$${corner##*_}; \
	  echo "extract $$name"; \
	  SPEF_LEVEL=$$level SPEF_CORNER=$$corner SPEF_OUT=$(HANDOFF)/$$name SPEF_DEF=$${pair#*=} \
	  SPEF_THREADS=$(HANDOFF_THREADS) TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_spef.tcl \
	    > $(HANDOFF)/logs/$${file%.spef}.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$${file%.spef}.log; exit 1; }; \
	done
	$(HANDOFF_MANIFEST_RUN)

# The manifest alone, on the files that stand in the folder
handoff-manifest:
	$(HANDOFF_MANIFEST_RUN)

# =============================================================================
# Integrator's timing check
# =============================================================================
# The block's LEF and Liberty in a wrapper, with the port budgets of
# doc/integration.rst, against the routed block timed as in its sign-off.
# Setup is compared at SS and hold at FF.
INTEGRATOR_DIR          ?= $(HANDOFF)/integrator

# The views come from the same layout, so a difference beyond interpolation
# and rounding is a fault of the views or of the budgets.
INTEGRATOR_TOLERANCE_PS ?= 2

INTEGRATOR_RUN = PORT_DIR=$(INTEGRATOR_DIR) PORT_VIEWS=$(TOP_VIEWS) PORT_LAYOUT=$(TOP_STAGES) \
  PORT_TILE_VIEWS=$(TOP_TILE_VIEWS) PORT_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/integrator_timing.tcl

.PHONY: integrator-timing
integrator-timing: $(TOP_VIEWS)/galago_pea.lef $(TOP_VIEWS)/galago_pea_ss.lib $(TOP_VIEWS)/galago_pea_ff.lib \
                   $(TOP_STAGES)/7_final.odb $(TOP_TILE_VIEW) scripts/integrator_timing.tcl \
                   scripts/integrator_compare.py
	@mkdir -p $(INTEGRATOR_DIR)
	@for session in views layout; do \
	  for corner in ss ff; do \
	    echo "port timing: $$session at $$corner"; \
	    PORT_SESSION=$$session PORT_CORNER=$$corner $(INTEGRATOR_RUN) \
	      > $(INTEGRATOR_DIR)/$${session}_$$corner.log 2>&1 \
	      || { tail -20 $(INTEGRATOR_DIR)/$${session}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/integrator_compare.py --dir $(INTEGRATOR_DIR) --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --tolerance-ps $(INTEGRATOR_TOLERANCE_PS) --out $(INTEGRATOR_DIR)/comparison.txt
