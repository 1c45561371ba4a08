# -----------------------------------------------------------------------------
# handoff.mk : hand-off views, manifest and integrator timing
# -----------------------------------------------------------------------------
HANDOFF             := $(BUILD)/handoff
HANDOFF_RUN         ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_THREADS     ?= 3
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/tile_signoff
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/top_signoff
HANDOFF_TOP_CONFIG   ?= signoff/galago_pea$(GRADE_TAG).toml
HANDOFF_TOP_NAME     := $(basename $(notdir $(HANDOFF_TOP_CONFIG)))

# Files that the top's sign-off reads only to compare with, such as an ECO's
# [frozen] start, and that are not handed off
HANDOFF_REFERENCE    ?=

# The top handed off: its final folder and views
HANDOFF_TOP_DIR      ?= $(TOP_STAGES)
HANDOFF_TOP_VIEWS    := $(HANDOFF_TOP_DIR)/views
HANDOFF_TOP_LIBS     := $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TOP_VIEWS)/galago_pea_$(corner).lib)

# The GDS files default to the flow's. Point these at the files that the
# sign-off read where the GDS has been streamed again since.
HANDOFF_TILE_GDS    ?= $(TILE_GDS)
HANDOFF_TOP_GDS     ?= $(HANDOFF_TOP_DIR)/final.gds

# =============================================================================
# Files, as LEVEL/NAME=SOURCE
# =============================================================================
HANDOFF_TILE_FILES := \
  galago_tile/galago_tile.gds=$(HANDOFF_TILE_GDS) \
  galago_tile/galago_tile.lef=$(TILE_VIEWS)/galago_tile.lef \
  $(foreach corner,$(TILE_CORNERS),galago_tile/galago_tile_$(corner).lib=$(TILE_VIEWS)/galago_tile_$(corner).lib) \
  galago_tile/galago_tile.v=$(TILE_DIR)/final.v \
  galago_tile/galago_tile.def=$(TILE_DIR)/final.def \
  galago_tile/galago_tile_func_signoff.sdc=constraints/galago_tile$(GRADE_TAG)_func.sdc \
  galago_tile/galago_tile_shift_signoff.sdc=constraints/galago_tile$(GRADE_TAG)_shift.sdc \
  galago_tile/scan_chains.txt=$(TILE_DIR)/scan_chains.txt \
  galago_tile/spares.csv=$(TILE_DIR)/spares.csv \
  galago_tile/place_slices.py=flow/scripts/place_slices.py \
  galago_tile/registers.txt=$(TILE_DIR)/registers.txt \
  galago_tile/slices.tcl=$(TILE_DIR)/slices.tcl

HANDOFF_TOP_FILES := \
  galago_pea/galago_pea.gds=$(HANDOFF_TOP_GDS) \
  galago_pea/galago_pea.lef=$(HANDOFF_TOP_VIEWS)/galago_pea.lef \
  $(foreach corner,$(TILE_CORNERS),galago_pea/galago_pea_$(corner).lib=$(HANDOFF_TOP_VIEWS)/galago_pea_$(corner).lib) \
  galago_pea/galago_pea.v=$(HANDOFF_TOP_DIR)/final.v \
  galago_pea/galago_pea.def=$(HANDOFF_TOP_DIR)/final.def \
  galago_pea/galago_pea_func_signoff.sdc=constraints/galago_pea$(GRADE_TAG)_func.sdc \
  galago_pea/galago_pea_shift_signoff.sdc=constraints/galago_pea$(GRADE_TAG)_shift.sdc \
  galago_pea/scan_chains.txt=$(HANDOFF_TOP_DIR)/scan_chains.txt \
  galago_pea/spares.csv=$(HANDOFF_TOP_DIR)/spares.csv \
  galago_pea/power_sources.toml=$(HANDOFF_TOP_DIR)/power_sources.toml

HANDOFF_COPIES := $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# The hand-off SDC of each mode stands alone, with each corner's clock
# reference as numbers, and is made from the project's SDC, which is handed
# off beside it as the sign-off read it
HANDOFF_LEVELS    := galago_tile galago_pea
HANDOFF_MODES     := func shift
# The project's SDC of a level and mode at the grade built (make GRADE=...);
# the hand-off names are those of the 1.2 GHz grade, since both grades drop
# into the same place
INTEGRATOR_SDC_DIR ?= constraints
project_sdc       = $(INTEGRATOR_SDC_DIR)/$(1)$(GRADE_TAG)_$(2).sdc
HANDOFF_SDC_DIR   ?= $(HANDOFF)/sdc
HANDOFF_SDC       := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                       $(level)/$(level)_$(mode).sdc=$(call project_sdc,$(level),$(mode))))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                       $(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))

# Parasitics are extracted again from the final DEF by the open OpenROAD, as
# sign-off extracts them, one corner a session
HANDOFF_SPEF := \
  $(foreach corner,$(TILE_CORNERS),galago_tile/galago_tile_$(corner).spef=$(TILE_DIR)/final.def) \
  $(foreach corner,$(TILE_CORNERS),galago_pea/galago_pea_$(corner).spef=$(HANDOFF_TOP_DIR)/final.def)

# Products of the flow's rules. The netlists, DEFs, chains and dumps come
# with each level's final or placement stage.
HANDOFF_BUILT := $(HANDOFF_TILE_GDS) $(TILE_VIEW_LIBS) $(TILE_VIEWS)/galago_tile.lef $(TILE_DIR)/7_final.odb \
                 $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_VIEWS)/galago_pea.lef \
                 $(HANDOFF_TOP_DIR)/7_final.odb $(HANDOFF_TOP_DIR)/power_sources.toml

# =============================================================================
# Hand-off
# =============================================================================
HANDOFF_MANIFEST_RUN = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --run $(HANDOFF_RUN) \
  --report galago_tile=$(HANDOFF_TILE_SIGNOFF)/report.json \
  --report $(HANDOFF_TOP_NAME)=$(HANDOFF_TOP_SIGNOFF)/report.json $(addprefix --reference ,$(HANDOFF_REFERENCE)) \
  --config $(HANDOFF_TOP_CONFIG) --macro galago_tile --rules $(ASAP7_DIR)/rcx_patterns.rules \
  $(addprefix --derived ,$(HANDOFF_SPEF) $(HANDOFF_SDC)) $(HANDOFF_COPIES)

.PHONY: handoff handoff-manifest
handoff: $(HANDOFF_BUILT) $(HANDOFF_SDC_FILES) scripts/handoff_spef.tcl scripts/handoff_manifest.py
	rm -rf $(HANDOFF)/galago_tile $(HANDOFF)/galago_pea $(HANDOFF)/logs
	mkdir -p $(HANDOFF)/galago_tile $(HANDOFF)/galago_pea $(HANDOFF)/logs
	@for pair in $(HANDOFF_COPIES); do \
	  cp -p "$${pair#*=}" "$(HANDOFF)/$${pair%%=*}" || exit 1; \
	done
	@for pair in $(HANDOFF_SDC); do \
	  name=$${pair%%=*}; cp -p "$(HANDOFF_SDC_DIR)/$${name#*/}" "$(HANDOFF)/$$name" || exit 1; \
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
# Hand-off SDC and the integrator's timing check
# =============================================================================
# A layout session of each level, mode and corner reads the project's SDC as
# the sign-off does and records its port delays. The hand-off SDC of each
# level and mode holds them as numbers for every corner, and is read back on
# the same layout at SS and FF. The integrator's sessions read the block's
# LEF and Liberty in a wrapper with the hand-off SDC, and are compared with
# the layout sessions at SS setup, FF hold and TT setup.
INTEGRATOR_DIR          ?= $(HANDOFF)/integrator
INTEGRATOR_LEVELS       := $(HANDOFF_LEVELS)
INTEGRATOR_MODES        := $(HANDOFF_MODES)
INTEGRATOR_CORNERS      := ss ff tt
HANDOFF_CHECK_CORNERS   := ss ff

INTEGRATOR_SIGNOFF_galago_tile ?= $(HANDOFF_TILE_SIGNOFF)
INTEGRATOR_SIGNOFF_galago_pea  ?= $(HANDOFF_TOP_SIGNOFF)
INTEGRATOR_LAYOUT_galago_tile  ?= $(INTEGRATOR_SIGNOFF_galago_tile)/layout/final.odb
INTEGRATOR_LAYOUT_galago_pea   ?= $(INTEGRATOR_SIGNOFF_galago_pea)/layout/final.odb
INTEGRATOR_VIEWS_galago_tile   ?= $(TILE_VIEWS)
INTEGRATOR_VIEWS_galago_pea    ?= $(HANDOFF_TOP_VIEWS)
INTEGRATOR_TILE_VIEWS          ?= $(TOP_TILE_VIEWS)

# The hand-off SDC must put the sign-off's delays on every port, so only
# rounding of the written numbers may remain.
HANDOFF_SDC_TOLERANCE_PS ?= 0.01

# Views whose slack is higher than the layout's by more than 2 ps fail. Lower
# slack is listed, and fails beyond 12 ps, which lies between the largest
# pessimism of correctly derated views (9.5 ps, tile drain outputs at SS) and
# the 18 ps that a second 5% derate adds to the shortest clock-to-output arc
# (tile credits at SS), so a view derated twice cannot pass.
INTEGRATOR_TOLERANCE_PS  ?= 2
INTEGRATOR_PESSIMISM_PS  ?= 12

# Pin times count from the clock pin and differ by the port drivers' delay
# into the views' lumped pin capacitance against the routed net and its wire
# to the first cell. The largest is 2.24 ps, on the 5.4 fF scan_in[0] net of
# the top at SS.
INTEGRATOR_TIME_TOLERANCE_PS ?= 2.5

# Session, level, mode and corner of a table
integrator_table = $(INTEGRATOR_DIR)/$(2)/$(1)_$(3)_$(4)_groups.tsv

define integrator_session
$(call integrator_table,$(1),$(2),$(3),$(4)): $(5) scripts/integrator_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	PORT_SESSION=$(1) PORT_LEVEL=$(2) PORT_MODE=$(3) PORT_CORNER=$(4) PORT_DIR=$$(@D) \
	  PORT_SIGNOFF=$(INTEGRATOR_SIGNOFF_$(2)) PORT_LAYOUT=$(INTEGRATOR_LAYOUT_$(2)) \
	  PORT_VIEWS=$(INTEGRATOR_VIEWS_$(2)) PORT_TILE_VIEWS=$(INTEGRATOR_TILE_VIEWS) PORT_SDC=$(strip $(6)) \
	  $$(OPENROAD) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit scripts/integrator_timing.tcl \
	  > $$(@D)/$(1)_$(3)_$(4).log 2>&1 || { tail -20 $$(@D)/$(1)_$(3)_$(4).log; exit 1; }
endef

define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc: $(foreach corner,$(INTEGRATOR_CORNERS),$(call integrator_table,layout,$(1),$(2),$(corner))) \
                                  scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/handoff_sdc.py --sdc $(call project_sdc,$(1),$(2)) --out $$@ \
	  $(foreach corner,$(INTEGRATOR_CORNERS),--$(corner) $(INTEGRATOR_DIR)/$(1)/layout_$(2)_$(corner)_delays.tsv)
endef

# The top's layout sessions read the tile's views of their corner
integrator_macros = $(if $(filter galago_pea,$(1)),$(INTEGRATOR_TILE_VIEWS)/galago_tile.lef \
                      $(INTEGRATOR_TILE_VIEWS)/galago_tile_$(2).lib)

# Sessions of one level, mode and corner
define integrator_corner
$(call integrator_session,layout,$(1),$(2),$(3),$(INTEGRATOR_LAYOUT_$(1)) $(call project_sdc,$(1),$(2)) \
  $(call integrator_macros,$(1),$(3)),$(call project_sdc,$(1),$(2)))
$(call integrator_session,handoff,$(1),$(2),$(3),$(INTEGRATOR_LAYOUT_$(1)) $(HANDOFF_SDC_DIR)/$(1)_$(2).sdc \
  $(call integrator_macros,$(1),$(3)),$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc)
$(call integrator_session,views,$(1),$(2),$(3),$(INTEGRATOR_VIEWS_$(1))/$(1).lef \
  $(INTEGRATOR_VIEWS_$(1))/$(1)_$(3).lib $(HANDOFF_SDC_DIR)/$(1)_$(2).sdc,$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc)
endef

$(foreach level,$(INTEGRATOR_LEVELS),$(foreach mode,$(INTEGRATOR_MODES),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode)))\
  $(foreach corner,$(INTEGRATOR_CORNERS),$(eval $(call integrator_corner,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc handoff-sdc-check integrator-timing
handoff-sdc: $(HANDOFF_SDC_FILES)

handoff-sdc-check: $(foreach level,$(INTEGRATOR_LEVELS),$(foreach mode,$(INTEGRATOR_MODES),\
                     $(foreach corner,$(HANDOFF_CHECK_CORNERS),\
                       $(call integrator_table,layout,$(level),$(mode),$(corner)) \
                       $(call integrator_table,handoff,$(level),$(mode),$(corner))))) \
                   scripts/handoff_sdc_check.py
	$(PYTHON) scripts/handoff_sdc_check.py --dir $(INTEGRATOR_DIR) --levels $(INTEGRATOR_LEVELS) \
	  --modes $(INTEGRATOR_MODES) --corners $(HANDOFF_CHECK_CORNERS) \
	  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --out $(INTEGRATOR_DIR)/handoff_sdc_check.txt

# Both levels are compared, and a failing level does not hide the other's
# table.
integrator-timing: $(foreach level,$(INTEGRATOR_LEVELS),$(foreach mode,$(INTEGRATOR_MODES),\
                     $(foreach corner,$(INTEGRATOR_CORNERS),\
                       $(call integrator_table,layout,$(level),$(mode),$(corner)) \
                       $(call integrator_table,views,$(level),$(mode),$(corner))))) \
                   scripts/integrator_compare.py
	@status=0; for level in $(INTEGRATOR_LEVELS); do \
	  case $$level in galago_tile) signoff=$(INTEGRATOR_SIGNOFF_galago_tile);; \
	                  *) signoff=$(INTEGRATOR_SIGNOFF_galago_pea);; esac; \
	  $(PYTHON) scripts/integrator_compare.py --dir $(INTEGRATOR_DIR)/$$level --level $$level \
	    --modes $(INTEGRATOR_MODES) --signoff $$signoff --tolerance-ps $(INTEGRATOR_TOLERANCE_PS) \
	    --pessimism-bound-ps $(INTEGRATOR_PESSIMISM_PS) --time-tolerance-ps $(INTEGRATOR_TIME_TOLERANCE_PS) \
	    --out $(INTEGRATOR_DIR)/$$level/comparison.txt || status=1; \
	done; exit $$status
