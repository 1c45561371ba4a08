# -----------------------------------------------------------------------------
# flow.mk : layout stage rules by level
# -----------------------------------------------------------------------------
# Included by the top-level Makefile after tools/tools.mk, which defines
# PNR_RUN, the place-and-route command that runs one Tcl script and exits.
# The scripts set their own thread count.

OPENROAD      ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

FLOW_COMMON   := $(wildcard flow/common/*.tcl)

# =============================================================================
# galago_tile
# =============================================================================
TILE_FLOW     := flow/galago_tile
TILE_DIR      := $(BUILD)/galago_tile
TILE_NETLIST  ?= $(BUILD)/synth/galago_tile/synth.v
TILE_SDC      ?= constraints/galago_tile$(GRADE_TAG)_func.sdc
TILE_SETTINGS := $(TILE_FLOW)/setup.tcl $(FLOW_COMMON) $(if $(GRADE),$(TILE_FLOW)/grade_$(GRADE).tcl)

TILE_ENV      := TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) TILE_STAGES=$(TILE_DIR)

# Each stage reads the previous stage's database and writes its own, with a
# log beside it. A failed stage leaves no database behind.
define run_tile_stage
	@mkdir -p $(TILE_DIR)
	$(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(TILE_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(2).log; rm -f $(TILE_DIR)/$(2).odb; exit 1; }
endef

# A speed grade copies its pins from the 1.2 GHz floorplan of each level
TILE_PIN_REFERENCE := $(if $(GRADE),build/galago_tile/1_floorplan.odb)
TOP_PIN_REFERENCE  := $(if $(GRADE),build/galago_pea/1_floorplan.odb)

$(TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW)/floorplan.tcl $(TILE_SETTINGS) \
                             $(TILE_PIN_REFERENCE)
	$(call run_tile_stage,floorplan,1_floorplan)

$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/1_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,pdn,2_pdn)

$(TILE_DIR)/3_scan.odb: $(TILE_DIR)/2_pdn.odb $(TILE_FLOW)/scan_swap.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,scan_swap,3_scan)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/3_scan.odb $(TILE_FLOW)/place.tcl flow/scripts/place_slices.py \
                           $(TILE_FLOW)/spares.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,place,4_place)

# Spare clusters, written by the placement stage and again as laid out
$(TILE_DIR)/spares_placed.csv: $(TILE_DIR)/4_place.odb
$(TILE_DIR)/spares.csv: $(TILE_DIR)/7_final.odb

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/4_place.odb $(TILE_FLOW)/cts.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,cts,5_cts)

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/5_cts.odb $(TILE_FLOW)/route.tcl $(TILE_SETTINGS)
	$(call run_tile_stage,route,6_route)

# Fill, final DEF and netlist, extracted parasitics and timing at SS and FF
$(TILE_DIR)/7_final.odb: $(TILE_DIR)/6_route.odb $(TILE_FLOW)/final.tcl $(TILE_SETTINGS) \
                           flow/scripts/check_sites.py
	$(call run_tile_stage,final,7_final)
	$(PYTHON) flow/scripts/check_sites.py $(TILE_DIR)/4_place.def $(TILE_DIR)/final.def \
	  > $(TILE_DIR)/check_sites.log 2>&1 || { cat $(TILE_DIR)/check_sites.log; exit 1; }

# GDS merged by KLayout from the final DEF and the kit's cell layouts
TILE_GDS := $(TILE_DIR)/final.gds
$(TILE_GDS): $(TILE_DIR)/7_final.odb flow/scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) flow/scripts/def_to_gds.py --def $(TILE_DIR)/final.def --gds $@ \
	  --top galago_tile --kit $(ASAP7_DIR) --work $(TILE_DIR)/gds > $(TILE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/gds.log; rm -f $@; exit 1; }

# Views for the top, one session a corner. The early views come from the
# placement, the final ones from the routed tile with its parasitics.
TILE_ABSTRACT := $(TILE_DIR)/abstract
TILE_VIEWS    := $(TILE_DIR)/views
TILE_CORNERS  := ss ff tt
TILE_LIBS     := $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/galago_tile_$(corner).lib)
TILE_VIEW_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/galago_tile_$(corner).lib)

$(TILE_ABSTRACT)/galago_tile_%.lib: $(TILE_DIR)/4_place.odb $(TILE_FLOW)/abstract.tcl $(TILE_SETTINGS)
	@mkdir -p $(TILE_ABSTRACT)
	ABSTRACT_CORNER=$* $(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/abstract.tcl > $(TILE_ABSTRACT)/$*.log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/$*.log; rm -f $@; exit 1; }

$(TILE_ABSTRACT)/galago_tile.lef: $(TILE_ABSTRACT)/galago_tile_ss.lib

# Extraction of the final routes by the open OpenROAD, with the kit's rules
# and via resistances, as for the top
$(TILE_DIR)/7_final_rcx.spef: $(TILE_DIR)/7_final.odb $(TILE_FLOW)/extract.tcl $(TILE_SETTINGS)
	$(TILE_ENV) $(OPENROAD) -no_init -no_splash -threads 4 -exit $(TILE_FLOW)/extract.tcl \
	  > $(TILE_DIR)/7_final_rcx.log 2>&1 || { tail -20 $(TILE_DIR)/7_final_rcx.log; rm -f $@; exit 1; }

# The timing model comes out with nominal clock-to-output arcs. The final
# views carry the SDC's derates on them too.
VIEW_DERATE := scripts/view_derate.py

$(TILE_VIEWS)/nominal/galago_tile_%.lib: $(TILE_DIR)/7_final.odb $(TILE_DIR)/7_final_rcx.spef \
                                         $(TILE_FLOW)/abstract.tcl $(TILE_SETTINGS)
	@mkdir -p $(@D)
	ABSTRACT_CORNER=$* ABSTRACT_STAGE=7_final ABSTRACT_DIR=$(TILE_VIEWS) ABSTRACT_LIBRARY_DIR=$(@D) \
	  $(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/abstract.tcl > $(TILE_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/$*.log; rm -f $@; exit 1; }

$(TILE_VIEWS)/galago_tile_%.lib: $(TILE_VIEWS)/nominal/galago_tile_%.lib $(VIEW_DERATE) $(TILE_SDC)
	$(PYTHON) $(VIEW_DERATE) --sdc $(TILE_SDC) --out $@ $< > $(TILE_VIEWS)/$*_derate.log 2>&1 \
	  || { cat $(TILE_VIEWS)/$*_derate.log; rm -f $@; exit 1; }

$(TILE_VIEWS)/galago_tile.lef: $(TILE_VIEWS)/nominal/galago_tile_ss.lib

.PRECIOUS: $(TILE_VIEWS)/nominal/galago_tile_%.lib

# Layout picture, drawn by the open OpenROAD from the DEF
$(TILE_DIR)/galago_tile_placed.png: $(TILE_DIR)/4_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/4_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture.log; exit 1; }

# Routed picture for the documents
$(TILE_DIR)/galago_tile_final.png: $(TILE_DIR)/7_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture_final.log; exit 1; }

# Picture for the README, made by the rule above at a smaller width
doc/images/galago_tile.png: $(TILE_DIR)/7_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/picture_doc.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture_doc.log; exit 1; }

# Shift through every chain of the routed netlist
$(TILE_DIR)/scan_shift.log: $(TILE_DIR)/7_final.odb scripts/scan_shift_check.py $(wildcard tests/scan/*)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(TILE_DIR)/final.v \
	  --chains $(TILE_DIR)/scan_chains.txt --work $(TILE_DIR)/scan_shift > $@.tmp 2>&1 \
	  || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -4 $@

.PHONY: tile_floorplan tile_pdn tile_scan tile_place tile_abstract tile_picture
.PHONY: tile_cts tile_route tile_final tile_gds tile_views tile_scan_check tile_picture_final

tile_floorplan: $(TILE_DIR)/1_floorplan.odb
tile_pdn:       $(TILE_DIR)/2_pdn.odb
tile_scan:      $(TILE_DIR)/3_scan.odb
tile_place:     $(TILE_DIR)/4_place.odb
tile_abstract:  $(TILE_LIBS) $(TILE_ABSTRACT)/galago_tile.lef
tile_picture:   $(TILE_DIR)/galago_tile_placed.png
tile_cts:       $(TILE_DIR)/5_cts.odb
tile_route:     $(TILE_DIR)/6_route.odb
tile_final:     $(TILE_DIR)/7_final.odb
tile_gds:       $(TILE_GDS)
tile_views:     $(TILE_VIEW_LIBS) $(TILE_VIEWS)/galago_tile.lef
tile_scan_check: $(TILE_DIR)/scan_shift.log
tile_picture_final: $(TILE_DIR)/galago_tile_final.png doc/images/galago_tile.png

# =============================================================================
# galago_pea
# =============================================================================
# The tile count comes from the netlist, so a netlist synthesized with
# another N_TILES runs through the same rules. No rule here builds the tile:
# its views and GDS are read where they stand.
TOP_FLOW      := flow/galago_pea
TOP_NETLIST   ?= $(BUILD)/synth/galago_pea/synth.v
TOP_SDC       ?= constraints/galago_pea$(GRADE_TAG)_func.sdc
TOP_STAGES    ?= $(BUILD)/galago_pea
TOP_SETTINGS  := $(TOP_FLOW)/setup.tcl $(FLOW_COMMON) $(if $(GRADE),$(TOP_FLOW)/grade_$(GRADE).tcl)

# The top's tree is balanced against the tile's own, so it takes the views
# of the routed tile.
TOP_TILE_VIEWS ?= $(TILE_DIR)/views
TOP_TILE_VIEW  := $(TOP_TILE_VIEWS)/galago_tile.lef $(TOP_TILE_VIEWS)/galago_tile_ss.lib \
                  $(TOP_TILE_VIEWS)/galago_tile_ff.lib
TOP_TILE_GDS   ?= $(TILE_GDS)

TOP_ENV       := TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_STAGES=$(TOP_STAGES) \
                 TILE_ABSTRACT=$(TOP_TILE_VIEWS)

define run_top_stage
	@mkdir -p $(TOP_STAGES)
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/$(1).tcl > $(TOP_STAGES)/$(2).log 2>&1 \
	  || { tail -20 $(TOP_STAGES)/$(2).log; rm -f $(TOP_STAGES)/$(2).odb; exit 1; }
endef

$(TOP_STAGES)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_VIEW) $(TOP_FLOW)/floorplan.tcl \
                               $(TOP_SETTINGS) $(TOP_PIN_REFERENCE)
	$(call run_top_stage,floorplan,1_floorplan)

$(TOP_STAGES)/2_pdn.odb: $(TOP_STAGES)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS)
	$(call run_top_stage,pdn,2_pdn)

$(TOP_STAGES)/3_scan.odb: $(TOP_STAGES)/2_pdn.odb $(TOP_FLOW)/scan_swap.tcl $(TOP_SETTINGS)
	$(call run_top_stage,scan_swap,3_scan)

$(TOP_STAGES)/4_place.odb: $(TOP_STAGES)/3_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
                           $(TOP_FLOW)/spares.tcl $(TOP_SETTINGS) $(wildcard tools/hooks/galago_pea_place.tcl)
	$(call run_top_stage,place,4_place)

$(TOP_STAGES)/spares_placed.csv: $(TOP_STAGES)/4_place.odb
$(TOP_STAGES)/spares.csv: $(TOP_STAGES)/7_final.odb

$(TOP_STAGES)/5_cts.odb: $(TOP_STAGES)/4_place.odb $(TOP_FLOW)/cts.tcl $(TOP_SETTINGS) \
                         $(wildcard tools/hooks/galago_pea_cts.tcl)
	$(call run_top_stage,cts,5_cts)

$(TOP_STAGES)/6_route.odb: $(TOP_STAGES)/5_cts.odb $(TOP_FLOW)/route.tcl $(TOP_SETTINGS) \
                           $(wildcard tools/hooks/galago_pea_route.tcl)
	$(call run_top_stage,route,6_route)

# The sign-off configuration's feed points must be the ones that the grid
# stage writes for this outline. make power-sources rewrites them.
TOP_SOURCES_CHECK := $(TOP_STAGES)/power_sources.check
$(TOP_SOURCES_CHECK): $(TOP_STAGES)/2_pdn.odb signoff/galago_pea$(GRADE_TAG).toml signoff/galago_pea.sources.toml \
                      scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py check signoff/galago_pea$(GRADE_TAG).toml $(TOP_STAGES)/power_sources.toml \
	  > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

.PHONY: power-sources
power-sources: $(TOP_STAGES)/2_pdn.odb
	$(PYTHON) scripts/power_sources.py update signoff/galago_pea$(GRADE_TAG).toml $(TOP_STAGES)/power_sources.toml

# Extraction of the routes by the open OpenROAD, with the kit's rules and
# via resistances, for the ECO stage
$(TOP_STAGES)/6_route_rcx.spef: $(TOP_STAGES)/6_route.odb $(TOP_FLOW)/extract.tcl $(TOP_SETTINGS)
	$(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads 4 -exit $(TOP_FLOW)/extract.tcl \
	  > $(TOP_STAGES)/6_route_rcx.log 2>&1 || { tail -20 $(TOP_STAGES)/6_route_rcx.log; rm -f $@; exit 1; }

# Timing ECO on the routed database with those parasitics
$(TOP_STAGES)/6_eco.odb: $(TOP_STAGES)/6_route.odb $(TOP_STAGES)/6_route_rcx.spef $(TOP_FLOW)/eco.tcl \
                         $(TOP_SETTINGS)
	$(call run_top_stage,eco,6_eco)

# Fill, final DEF and netlist, extracted timing at SS and FF
$(TOP_STAGES)/7_final.odb: $(TOP_STAGES)/6_eco.odb $(TOP_FLOW)/final.tcl $(TOP_SETTINGS)
	$(call run_top_stage,final,7_final)

# GDS merged by KLayout from the final DEF, the kit's cells and the tile's
# GDS. The tile's GDS is no prerequisite, so that this rule never streams
# the tile again.
TOP_GDS := $(TOP_STAGES)/final.gds
$(TOP_GDS): $(TOP_STAGES)/7_final.odb $(TOP_FLOW)/merge_gds.py flow/scripts/def_to_gds.py
	@test -f $(TOP_TILE_GDS) || { echo "tile GDS $(TOP_TILE_GDS) missing"; exit 1; }
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/merge_gds.py --def $(TOP_STAGES)/final.def --gds $@ \
	  --top galago_pea --kit $(ASAP7_DIR) \
	  --macro galago_tile $(TOP_TILE_VIEWS)/galago_tile.lef $(TOP_TILE_GDS) \
	  > $(TOP_STAGES)/gds.log 2>&1 || { tail -20 $(TOP_STAGES)/gds.log; rm -f $@; exit 1; }

# Views for integration, one session a corner
TOP_VIEWS     := $(TOP_STAGES)/views
TOP_VIEW_LIBS := $(foreach corner,$(TILE_CORNERS),$(TOP_VIEWS)/galago_pea_$(corner).lib)

$(TOP_STAGES)/7_final_rcx.spef: $(TOP_STAGES)/7_final.odb $(TOP_FLOW)/extract.tcl $(TOP_SETTINGS)
	TOP_EXTRACT_SOURCE=7_final $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	  $(TOP_FLOW)/extract.tcl > $(TOP_STAGES)/7_final_rcx.log 2>&1 \
	  || { tail -20 $(TOP_STAGES)/7_final_rcx.log; rm -f $@; exit 1; }

$(TOP_VIEWS)/nominal/galago_pea_%.lib: $(TOP_STAGES)/7_final.odb $(TOP_STAGES)/7_final_rcx.spef \
                                       $(TOP_TILE_VIEWS)/nominal/galago_tile_%.lib $(TOP_FLOW)/views.tcl \
                                       $(TOP_SETTINGS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) VIEW_LIBRARY_DIR=$(@D) $(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/views.tcl \
	  > $(TOP_VIEWS)/$*.log 2>&1 || { tail -20 $(TOP_VIEWS)/$*.log; rm -f $@; exit 1; }

$(TOP_VIEWS)/galago_pea_%.lib: $(TOP_VIEWS)/nominal/galago_pea_%.lib $(VIEW_DERATE) $(TOP_SDC)
	$(PYTHON) $(VIEW_DERATE) --sdc $(TOP_SDC) --out $@ $< > $(TOP_VIEWS)/$*_derate.log 2>&1 \
	  || { cat $(TOP_VIEWS)/$*_derate.log; rm -f $@; exit 1; }

$(TOP_VIEWS)/galago_pea.lef: $(TOP_VIEWS)/nominal/galago_pea_ss.lib

.PRECIOUS: $(TOP_VIEWS)/nominal/galago_pea_%.lib

include flow/handoff.mk

# Shift through the top's own chains of the routed netlist, with the tiles
# as stubs that hold their scan outputs low
$(TOP_STAGES)/scan_shift.log: $(TOP_STAGES)/7_final.odb scripts/top_scan_shift_check.py \
                              $(wildcard tests/scan/*)
	$(PYTHON) scripts/top_scan_shift_check.py --netlist $(TOP_STAGES)/final.v \
	  --chains $(TOP_STAGES)/scan_chains.txt --work $(TOP_STAGES)/scan_shift > $@.tmp 2>&1 \
	  || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -5 $@

# Layout picture, drawn by the open OpenROAD from the final DEF, and the
# copy in the documents
$(TOP_STAGES)/galago_pea.png: $(TOP_STAGES)/7_final.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_STAGES)/final.def PICTURE_PNG=$@ \
	  TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_STAGES)/picture.log 2>&1 \
	  || { tail -20 $(TOP_STAGES)/picture.log; exit 1; }

doc/images/galago_pea$(GRADE_TAG).png: $(TOP_STAGES)/galago_pea.png
	cp $< $@

.PHONY: top_floorplan top_pdn top_scan top_place top_cts top_route top_final top_gds
.PHONY: top_eco top_scan_check top_picture top_views

top_floorplan:  $(TOP_STAGES)/1_floorplan.odb
top_pdn:        $(TOP_STAGES)/2_pdn.odb
top_scan:       $(TOP_STAGES)/3_scan.odb
top_place:      $(TOP_STAGES)/4_place.odb
top_cts:        $(TOP_STAGES)/5_cts.odb
top_route:      $(TOP_STAGES)/6_route.odb
top_final:      $(TOP_STAGES)/7_final.odb $(TOP_SOURCES_CHECK)
top_gds:        $(TOP_GDS)
top_eco:        $(TOP_STAGES)/6_eco.odb
top_scan_check: $(TOP_STAGES)/scan_shift.log
top_picture:    doc/images/galago_pea$(GRADE_TAG).png
top_views:      $(TOP_VIEW_LIBS) $(TOP_VIEWS)/galago_pea.lef

# =============================================================================
# Spare cells
# =============================================================================
# Each level's final stage writes spares.csv: one line a cell, with its
# cluster, the cluster's centre, the cell's place and a flop's clock leaf.
.PHONY: spares
spares: $(TILE_DIR)/spares.csv $(TOP_STAGES)/spares.csv
	@for list in $^; do \
	  echo "$$list"; \
	  awk -F, 'NR > 1 { cells[$$1]++; centre[$$1] = $$2 " " $$3; if ($$8 != "") clock[$$1] = $$8 } \
	    END { for (cluster in cells) printf "  %s at %s um, %d cells, flops on %s\n", cluster, centre[cluster], cells[cluster], clock[cluster] }' \
	    $$list | sort; \
	done

# Picture of the routed tile with its clusters highlighted, for the documents
doc/images/galago_tile_spares.png: $(TILE_DIR)/7_final.odb flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(OPENROAD) -gui -no_init -exit flow/common/spare_picture.tcl > $(TILE_DIR)/picture_spares.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture_spares.log; exit 1; }
	@grep 'spare cells highlighted' $(TILE_DIR)/picture_spares.log

# The 1.2 GHz floorplans that a grade's pins come from, made by a make of
# that grade where they are missing
ifneq ($(GRADE),)
build/galago_tile/1_floorplan.odb build/galago_pea/1_floorplan.odb:
	$(MAKE) --no-print-directory GRADE= $@
endif
