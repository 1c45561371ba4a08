# ----------------------------------------------------------------------------
# unit.mk : unit testbench of the index stage credits
# ----------------------------------------------------------------------------
# Included by the Makefile, after RTL_FILES, BENCH_FILES and BUILD. The unit
# testbench runs index_gen alone in its clk domain; UNIT_PERIOD_NS, when
# set, only changes the period of its clock.
UNIT_DIR        = $(BUILD)/unit
UNIT_CREDIT_TB  := tests/unit/index_gen_credit_tb.sv
UNIT_CELLS      = $(filter tb/models/%,$(BENCH_FILES))
UNIT_PERIOD_NS  ?=
UNIT_ARGS       = --top index_gen_credit_tb $(if $(UNIT_PERIOD_NS),+period_ns=$(UNIT_PERIOD_NS))

.PHONY: unit-credit unit-credit-probe

# Credits of every bank against the model
unit-credit:
	@mkdir -p $(UNIT_DIR)
	@if $(SIM_RUN) $(RTL_FILES) $(UNIT_CELLS) $(UNIT_CREDIT_TB) $(UNIT_ARGS) \
	        > $(UNIT_DIR)/index_gen_credit.log 2>&1 \
	    && tail -n 1 $(UNIT_DIR)/index_gen_credit.log | grep -q '^UNIT PASS'; then \
	    tail -n 3 $(UNIT_DIR)/index_gen_credit.log; \
	    echo "PASS unit-credit ($(UNIT_DIR)/index_gen_credit.log)"; \
	else \
	    tail -n 20 $(UNIT_DIR)/index_gen_credit.log; \
	    echo "FAIL unit-credit ($(UNIT_DIR)/index_gen_credit.log)"; exit 1; \
	fi

# The unit testbench must fail on bank 1 with its credit charged while go is low
CREDIT_PROBE_DIR   ?= $(BUILD)/credit_probe
CREDIT_PROBE_PATCH := tests/cases/credit_idle_charge.patch
CREDIT_PROBE_LOG    = $(UNIT_DIR)/credit_probe.log

unit-credit-probe:
	rm -rf $(CREDIT_PROBE_DIR)
	mkdir -p $(CREDIT_PROBE_DIR) $(UNIT_DIR)
	cp -r rtl $(CREDIT_PROBE_DIR)/
	patch -p1 -d $(CREDIT_PROBE_DIR) --no-backup-if-mismatch --quiet < $(CREDIT_PROBE_PATCH)
	@$(SIM_RUN) $(addprefix $(CREDIT_PROBE_DIR)/,$(RTL_FILES)) $(UNIT_CELLS) $(UNIT_CREDIT_TB) $(UNIT_ARGS) \
	    > $(CREDIT_PROBE_LOG) 2>&1; \
	tail -n 1 $(CREDIT_PROBE_LOG) | grep '^UNIT FAIL' \
	    || { tail -n 20 $(CREDIT_PROBE_LOG); \
	         echo "FAIL unit-credit-probe: the unit testbench did not end in UNIT FAIL on the patched copy"; exit 1; }
	@grep -m 3 -E '^ERROR .*bank 1:' $(CREDIT_PROBE_LOG) \
	    || { echo "FAIL unit-credit-probe: the unit testbench failed without a bank 1 error"; exit 1; }
	@echo "PASS unit-credit-probe ($(CREDIT_PROBE_LOG))"
