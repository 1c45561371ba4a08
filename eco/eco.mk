# -----------------------------------------------------------------------------
# eco.mk : release 1.3, ECO 1 on the routed 1.2 top
# -----------------------------------------------------------------------------
# The patches apply to a copy of the 1.2 sources under build/eco/src, the
# patched top is synthesized there, and its changed cones enter the routed
# 1.2 database. From the functional ECO's routed database on, the top's own
# stage rules run again with TOP_STAGES at the ECO's folder, and -o keeps
# that make from reaching back to the stages before it.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_STAGES   := $(ECO_DIR)/galago_pea
ECO_RTL      := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_NET      := $(ECO_DIR)/synth/galago_pea/synth.v
ECO_REPORT   := build/eco_signoff/report.json
KIT_LEFS     := $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

ECO_MAKE      = $(MAKE) --no-print-directory -o $(ECO_STAGES)/6_route.odb \
                TOP_STAGES=$(ECO_STAGES) TOP_NETLIST=$(ECO_NET)

# The make that runs the top's rules on the ECO's folder takes them alone
ifneq ($(TOP_STAGES),$(ECO_STAGES))

# =============================================================================
# Patched sources
# =============================================================================
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

$(ECO_RTL): $(ECO_SRC)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

# =============================================================================
# Synthesis of the patched top, as the 1.2 top
# =============================================================================
$(ECO_NET): $(ECO_SRC)/design.json constraints/galago_pea_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=galago_tile SYNTH_MACRO_LIBS="$(wildcard $(TILE_LIB))" \
	$(SYNTH_RUN) galago_pea $(@D) constraints/galago_pea_func.sdc $(ECO_RTL) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

# =============================================================================
# Changed endpoints and the cones to copy
# =============================================================================
$(ECO_DIR)/differences.txt: $(TOP_NET) $(ECO_NET) eco/cones.py $(ECO_DIFF_SCRIPT) \
                            $(TOP_TILE_VIEWS)/galago_tile.lef
	$(ECO_DIFF_RUN) $(TOP_NET) $(ECO_NET) $@.tmp $(ECO_DIR)/diff > $(ECO_DIR)/diff.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/diff.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $(ECO_DIR)/diff.log

$(ECO_STAGES)/cones.txt: $(ECO_DIR)/differences.txt eco/cones.py
	@mkdir -p $(@D)
	$(PYTHON) eco/cones.py --frozen $(TOP_NET) --patched $(ECO_NET) \
	  --lef $(KIT_LEFS) $(TOP_TILE_VIEWS)/galago_tile.lef --macro galago_tile \
	  --differences $< --out $@ > $(ECO_STAGES)/cones.log 2>&1 \
	  || { cat $(ECO_STAGES)/cones.log; rm -f $@; exit 1; }
	@grep -v '^  changed' $(ECO_STAGES)/cones.log

# =============================================================================
# Layout
# =============================================================================
# Cones copied into the routed 1.2 top, placed, clocked, stitched and routed
$(ECO_STAGES)/6_route.odb: $(TOP_STAGES)/7_final.odb $(ECO_STAGES)/cones.txt eco/functional_eco.tcl \
                           $(TOP_SETTINGS)
	rm -f $(ECO_STAGES)/6_route_rcx.spef
	TOP_NETLIST=$(ECO_NET) TOP_SDC=$(TOP_SDC) TOP_STAGES=$(ECO_STAGES) TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  ECO_START=$(TOP_STAGES) ECO_CONES=$(ECO_STAGES)/cones.txt \
	  $(PNR_RUN) eco/functional_eco.tcl > $(ECO_STAGES)/6_route.log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/6_route.log; rm -f $@; exit 1; }

# Timing ECO, fill, GDS, shift check, views and picture by the top's own
# rules
ECO_FLOW_SCRIPTS := $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/final.tcl $(TOP_SETTINGS)
ECO_RESULTS      := $(ECO_STAGES)/7_final.odb $(ECO_STAGES)/final.gds $(ECO_STAGES)/scan_shift.log
ECO_VIEWS        := $(foreach corner,$(TILE_CORNERS),$(ECO_STAGES)/views/galago_pea_$(corner).lib) \
                    $(ECO_STAGES)/views/galago_pea.lef

$(ECO_STAGES)/7_final.odb: $(ECO_STAGES)/6_route.odb $(ECO_FLOW_SCRIPTS)
	$(ECO_MAKE) $@

$(ECO_STAGES)/final.gds $(ECO_STAGES)/scan_shift.log $(ECO_VIEWS) $(ECO_STAGES)/galago_pea.png: \
    $(ECO_STAGES)/7_final.odb
	$(ECO_MAKE) $@

.PHONY: eco eco-views eco-picture
eco: $(ECO_RESULTS)
eco-views: $(ECO_VIEWS)
eco-picture: $(ECO_STAGES)/galago_pea.png

# Cells that the sweep removed must stand under [frozen] except, which
# make eco-frozen-except rewrites
ECO_EXCEPT_CHECK := $(ECO_STAGES)/frozen_except.check
$(ECO_EXCEPT_CHECK): $(ECO_STAGES)/6_route.odb signoff/galago_pea_eco.toml eco/frozen_except.py
	$(PYTHON) eco/frozen_except.py check signoff/galago_pea_eco.toml $(ECO_STAGES)/swept_cells.txt \
	  > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_STAGES)/6_route.odb
	$(PYTHON) eco/frozen_except.py update signoff/galago_pea_eco.toml $(ECO_STAGES)/swept_cells.txt

# The grid is the 1.2 top's, so are its feed points
$(ECO_STAGES)/power_sources.toml: $(TOP_STAGES)/power_sources.toml
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Sign-off and the project's own checks on the ECO top
# =============================================================================
$(ECO_REPORT): $(TILE_REPORT) $(ECO_STAGES)/7_final.odb $(ECO_STAGES)/final.gds $(ECO_SRC)/design.json \
               $(ECO_EXCEPT_CHECK) signoff/galago_pea_eco.toml signoff/galago_pea.common.toml
	$(SIGNOFF) run signoff/galago_pea_eco.toml -j $(SIGNOFF_JOBS) --record --out $(@D)

.PHONY: signoff-eco signoff-own-eco eco-scan-check equivalence-eco flat-timing-eco vt-mix-eco xprop-eco
signoff-eco: $(ECO_REPORT)
signoff-own-eco: eco-scan-check equivalence-eco flat-timing-eco vt-mix-eco xprop-eco

eco-scan-check: $(ECO_STAGES)/scan_shift.log
	@tail -3 $(ECO_STAGES)/scan_shift.log

equivalence-eco: EQUIV_RTL_DIR = $(ECO_SRC)/rtl
equivalence-eco: EQUIV_STAGES = $(ECO_DIR)/synth/galago_pea/stages
equivalence-eco: $(ECO_STAGES)/7_final.odb
	$(EQUIV_PATCHED_RUN) galago_pea $(ECO_STAGES)/final.v build/equivalence/galago_pea_eco

flat-timing-eco: $(ECO_REPORT)
	for corner in ss ff; do \
	  FLAT_CORNER=$$corner FLAT_TOP=galago_pea FLAT_TOP_DIR=$(ECO_STAGES) \
	    FLAT_TOP_SPEF=build/eco_signoff/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    FLAT_WORK_DIR=build/flat_timing_eco \
	    $(STA) -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl || exit 1; \
	done

vt-mix-eco: $(ECO_STAGES)/7_final.odb
	$(PYTHON) scripts/vt_mix.py build/galago_tile/final.v $(ECO_STAGES)/final.v

# The four-state reset check with the patched top's sources
xprop-eco: $(ECO_SRC)/design.json
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' tests/xprop/galago_pea_xprop.f > $(ECO_DIR)/galago_pea_xprop.f
	XPROP_LIST=$(ECO_DIR)/galago_pea_xprop.f $(XPROP_RUN) galago_pea $(CURDIR)/build/xprop/galago_pea_eco.log

# Picture of the new cells' region, for the documents
doc/images/galago_pea_eco_region.png: $(ECO_STAGES)/7_final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_STAGES)/final.def PICTURE_PNG=$@ \
	  PICTURE_START=$(TOP_STAGES)/final.def TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  $(OPENROAD) -gui -no_init -exit eco/picture.tcl > $(ECO_STAGES)/picture_region.log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/picture_region.log; exit 1; }
	@grep 'added cells' $(ECO_STAGES)/picture_region.log

# =============================================================================
# Hand-off of the ECO top
# =============================================================================
# The ECO's sign-off reads the 1.2 top's DEF as its [frozen] start, which
# the hand-off does not carry.
ECO_HANDOFF_MAKE = HANDOFF_REFERENCE=$(TOP_STAGES)/final.def $(ECO_MAKE) HANDOFF_TOP_SIGNOFF=build/eco_signoff

.PHONY: eco-handoff eco-integrator-timing eco-handoff-sdc-check
eco-handoff: $(ECO_RESULTS) $(ECO_VIEWS) $(ECO_STAGES)/power_sources.toml $(ECO_REPORT)
	$(ECO_HANDOFF_MAKE) handoff

eco-integrator-timing: $(ECO_RESULTS) $(ECO_VIEWS) $(ECO_REPORT)
	$(ECO_HANDOFF_MAKE) integrator-timing

eco-handoff-sdc-check: $(ECO_RESULTS) $(ECO_VIEWS) $(ECO_REPORT)
	$(ECO_HANDOFF_MAKE) handoff-sdc-check

endif
