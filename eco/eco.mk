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
ECO_DIR          ?= $(BUILD)/eco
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
# so that the sources of main still build the frozen release. With no patch
# the copy equals the sources.
ECO_SRC     := $(BUILD)/eco/src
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
$(ECO_NET): $(ECO_SRC)/design.json constraints/galago_pea$(GRADE_TAG)_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=galago_tile SYNTH_MACRO_LIBS="$(wildcard $(TILE_LIB))" \
	$(SYNTH_RUN) galago_pea $(@D) constraints/galago_pea$(GRADE_TAG)_func.sdc $(ECO_RTL) \
	    > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@cat $(@D)/synth_summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_NET)
