# -----------------------------------------------------------------------------
# flow.mk : layout stage rules by level
# -----------------------------------------------------------------------------
# Included by the top-level Makefile after tools/tools.mk, which defines
# PNR_RUN, the place-and-route command that runs one Tcl script and exits.
# The scripts set their own thread count.

OPENROAD      ?= openroad

FLOW_COMMON   := $(wildcard flow/common/*.tcl)

# =============================================================================
# galago_tile
# =============================================================================
TILE_FLOW     := flow/galago_tile
TILE_DIR      := build/galago_tile
TILE_NETLIST  ?= build/synth/galago_tile/synth.v
TILE_SDC      ?= constraints/galago_tile_func.sdc
TILE_SETTINGS := $(TILE_FLOW)/setup.tcl $(FLOW_COMMON)

TILE_ENV      := TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) TILE_STAGES=$(TILE_DIR)

# Each stage reads the previous stage's database and writes its own, with a
# log beside it. A failed stage leaves no database behind.
define run_tile_stage
	@mkdir -p $(TILE_DIR)
	$(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(TILE_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(2).log; rm -f $(TILE_DIR)/$(2).odb; exit 1; }
endef

$(TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW)/floorplan.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,floorplan,1_floorplan)

$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/1_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,pdn,2_pdn)

$(TILE_DIR)/3_scan.odb: $(TILE_DIR)/2_pdn.odb $(TILE_FLOW)/scan_swap.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,scan_swap,3_scan)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/3_scan.odb $(TILE_FLOW)/place.tcl flow/scripts/place_slices.py \
                           $(TILE_SETTINGS)
	$(call run_tile_stage,place,4_place)

# Views for the top, one session a corner
TILE_ABSTRACT := $(TILE_DIR)/abstract
TILE_CORNERS  := ss ff tt
TILE_LIBS     := $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/galago_tile_$(corner).lib)

$(TILE_ABSTRACT)/galago_tile_%.lib: $(TILE_DIR)/4_place.odb $(TILE_FLOW)/abstract.tcl $(TILE_SETTINGS)
	@mkdir -p $(TILE_ABSTRACT)
	ABSTRACT_CORNER=$* $(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/abstract.tcl > $(TILE_ABSTRACT)/$*.log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/$*.log; rm -f $@; exit 1; }

$(TILE_ABSTRACT)/galago_tile.lef: $(TILE_ABSTRACT)/galago_tile_ss.lib

# Layout picture, drawn by the open OpenROAD from the DEF
$(TILE_DIR)/galago_tile_placed.png: $(TILE_DIR)/4_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/4_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture.log; exit 1; }

.PHONY: tile_floorplan tile_pdn tile_scan tile_place tile_abstract tile_picture

tile_floorplan: $(TILE_DIR)/1_floorplan.odb
tile_pdn:       $(TILE_DIR)/2_pdn.odb
tile_scan:      $(TILE_DIR)/3_scan.odb
tile_place:     $(TILE_DIR)/4_place.odb
tile_abstract:  $(TILE_LIBS) $(TILE_ABSTRACT)/galago_tile.lef
tile_picture:   $(TILE_DIR)/galago_tile_placed.png
