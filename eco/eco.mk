# -----------------------------------------------------------------------------
# eco.mk : functional changes to the routed top
# -----------------------------------------------------------------------------
# A functional ECO starts from two synthesized netlists of the top: the
# frozen one, from which the routed database was built, and one from the
# changed sources. The equivalence run lists the register inputs and output
# ports whose function differs, and cones.py lists the registers and gates
# that the layout must gain. Both netlists are named on the command line:
#
#   make eco-cones ECO_FROZEN_NET=... ECO_CHANGED_NET=...
ECO_DIR          ?= build/eco
ECO_FROZEN_NET   ?= $(TOP_NET)
ECO_CHANGED_NET  ?= $(ECO_DIR)/synth/galago_pea/synth.v
KIT_LEFS         := $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

$(ECO_DIR)/differences.txt: $(ECO_FROZEN_NET) $(ECO_CHANGED_NET) eco/cones.py $(ECO_DIFF_SCRIPT) \
                            $(TOP_TILE_VIEWS)/galago_tile.lef
	@mkdir -p $(@D)
	$(ECO_DIFF_RUN) $(ECO_FROZEN_NET) $(ECO_CHANGED_NET) $@.tmp $(ECO_DIR)/diff > $(ECO_DIR)/diff.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/diff.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $(ECO_DIR)/diff.log

$(ECO_DIR)/cones.txt: $(ECO_DIR)/differences.txt eco/cones.py
	$(PYTHON) eco/cones.py --frozen $(ECO_FROZEN_NET) --patched $(ECO_CHANGED_NET) \
	  --lef $(KIT_LEFS) $(TOP_TILE_VIEWS)/galago_tile.lef --macro galago_tile \
	  --differences $< --out $@ > $(ECO_DIR)/cones.log 2>&1 \
	  || { cat $(ECO_DIR)/cones.log; rm -f $@; exit 1; }
	@grep -v '^  changed' $(ECO_DIR)/cones.log

.PHONY: eco-differences eco-cones
eco-differences: $(ECO_DIR)/differences.txt
eco-cones: $(ECO_DIR)/cones.txt

# =============================================================================
# Patched sources
# =============================================================================
# The patches of eco/patches apply to a copy of rtl/, tb/ and design.json,
# so that the sources of main still build the frozen release.
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_RTL     := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_BENCH   := $(patsubst %,$(ECO_SRC)/%,$(BENCH_FILES))
ECO_NET     := $(ECO_DIR)/synth/galago_pea/synth.v

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

# =============================================================================
# Synthesis of the patched top
# =============================================================================
$(ECO_NET): $(ECO_SRC)/design.json constraints/galago_pea_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=galago_tile SYNTH_MACRO_LIBS="$(wildcard $(TILE_LIB))" \
	$(SYNTH_RUN) galago_pea $(@D) constraints/galago_pea_func.sdc $(ECO_RTL) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_NET)

# =============================================================================
# ECO 2: the interrupt register from spare cells, in the metal layers
# =============================================================================
# The rewiring and its routing run on the routed 2.0 top that main builds,
# and the changed nets are spliced into its DEF. From the ECO's final
# database on, the top's own rules write the GDS, views, parasitics and the
# shift check with TOP_STAGES at the ECO's folder, and -o keeps that make
# from reaching back to the stages before it.
ECO_STAGES   := $(ECO_DIR)/galago_pea
ECO_REPORT   := build/eco_signoff/report.json
ECO_MAKE      = $(MAKE) --no-print-directory -o $(ECO_STAGES)/7_final.odb \
                TOP_STAGES=$(ECO_STAGES) TOP_NETLIST=$(ECO_NET)

# The make that runs the top's rules on the ECO's folder takes them alone
ifneq ($(TOP_STAGES),$(ECO_STAGES))

ECO_START    := $(TOP_STAGES)/final.def
ECO_PREFIX   ?= eco2_

$(ECO_STAGES)/routed.def: $(TOP_STAGES)/7_final.odb $(TOP_STAGES)/spares.csv eco/irq_register.tcl \
                          $(TOP_SETTINGS) $(TOP_TILE_VIEWS)/galago_tile.lef
	@mkdir -p $(@D)
	ECO_STAGES=$(ECO_STAGES) ECO_START_DEF=$(ECO_START) ECO_START_SPARES=$(TOP_STAGES)/spares.csv \
	  ECO_START_CHAINS=$(TOP_STAGES)/scan_chains.txt TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  $(PNR_RUN) eco/irq_register.tcl > $(ECO_STAGES)/routed.log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/routed.log; rm -f $@; exit 1; }
	@grep '^ECO: ' $(ECO_STAGES)/routed.log | cut -c 6- | grep -v '^  '

$(ECO_STAGES)/spliced.def: $(ECO_STAGES)/routed.def eco/splice_nets.py
	$(PYTHON) eco/splice_nets.py --frozen $(ECO_START) --routed $< --nets $(ECO_STAGES)/changed_nets.txt \
	  --out $@

$(ECO_STAGES)/7_final.odb: $(ECO_STAGES)/spliced.def eco/irq_final.tcl $(TOP_SETTINGS)
	TOP_STAGES=$(ECO_STAGES) TOP_NETLIST=$(ECO_NET) TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  $(PNR_RUN) eco/irq_final.tcl > $(ECO_STAGES)/7_final.log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/7_final.log; rm -f $@; exit 1; }
	@grep '^FLOW: 7_final irq\|drc_markers\|spares in use' $(ECO_STAGES)/7_final.log

# The grid is the 2.0 top's, and so are its feed points
$(ECO_STAGES)/power_sources.toml: $(TOP_STAGES)/2_pdn.odb
	@mkdir -p $(@D)
	cp $(TOP_STAGES)/power_sources.toml $@

# GDS, shift check, views and picture by the top's own rules
ECO_VIEWS   := $(foreach corner,$(TILE_CORNERS),$(ECO_STAGES)/views/galago_pea_$(corner).lib) \
               $(ECO_STAGES)/views/galago_pea.lef
ECO_RESULTS := $(ECO_STAGES)/7_final.odb $(ECO_STAGES)/final.gds $(ECO_STAGES)/scan_shift.log \
               $(ECO_STAGES)/power_sources.toml

$(ECO_STAGES)/final.gds $(ECO_STAGES)/scan_shift.log $(ECO_VIEWS) $(ECO_STAGES)/galago_pea.png: \
    $(ECO_STAGES)/7_final.odb
	$(ECO_MAKE) $@

.PHONY: eco eco-views eco-picture eco-scan-check
eco: $(ECO_RESULTS)
eco-views: $(ECO_VIEWS)
eco-picture: $(ECO_STAGES)/galago_pea.png
eco-scan-check: $(ECO_STAGES)/scan_shift.log
	@tail -3 $<

# Picture of the spare cells used and the rerouted nets, for the documents
doc/images/galago_pea_eco2.png: $(ECO_STAGES)/7_final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_STAGES)/final.def PICTURE_PNG=$@ \
	  PICTURE_NETS=$(ECO_STAGES)/changed_nets.txt PICTURE_CELLS=$(ECO_STAGES)/spares_used.txt \
	  TILE_ABSTRACT=$(TOP_TILE_VIEWS) \
	  $(OPENROAD) -gui -no_init -exit eco/picture.tcl > $(ECO_STAGES)/picture_eco.log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/picture_eco.log; exit 1; }

# =============================================================================
# Sign-off and the project's own checks on the ECO top
# =============================================================================
$(ECO_REPORT): $(TILE_REPORT) $(ECO_RESULTS) $(ECO_SRC)/design.json $(ECO_NET) \
               signoff/galago_pea_eco.toml signoff/galago_pea.common.toml
	$(SIGNOFF) run signoff/galago_pea_eco.toml -j $(SIGNOFF_JOBS) --record --out $(@D)

.PHONY: signoff-eco signoff-own-eco equivalence-eco flat-timing-eco vt-mix-eco xprop-eco eco-irq-driver
signoff-eco: $(ECO_REPORT)
signoff-own-eco: eco-scan-check equivalence-eco flat-timing-eco vt-mix-eco xprop-eco eco-irq-driver

# The checker pairs registers by name, so the spare flop takes its RTL name
# in the checker's copy. The 2.0 synthesis guides the search, because the
# layout's gates come from it.
equivalence-eco: $(ECO_STAGES)/7_final.odb $(ECO_SRC)/design.json
	EQCHECK_RTL_DIR=$(ECO_SRC)/rtl EQCHECK_NAMES=$(ECO_STAGES)/register_names.txt \
	  $(EQUIV_RUN) galago_pea $(ECO_STAGES)/final.v build/equivalence/galago_pea_eco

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

# irq leaves the ECO top from a register through buffers alone
DRIVER_LEFS = $(KIT_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_TILE_VIEWS)/galago_tile.lef
DRIVER_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)

eco-irq-driver: $(ECO_STAGES)/7_final.odb scripts/output_driver_check.py
	$(PYTHON) scripts/output_driver_check.py $(ECO_STAGES)/final.v --top galago_pea --port irq \
	  --lef $(DRIVER_LEFS) --liberty $(DRIVER_LIBS)

endif

include eco/bench.mk
