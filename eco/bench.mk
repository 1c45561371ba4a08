# -----------------------------------------------------------------------------
# bench.mk : testbench runs of the patched sources (ECO 2)
# -----------------------------------------------------------------------------
# The runs read the patched copy of rtl/ and tb/, so that main's sources
# stay the release's. make eco-irq-probe passes only when test=ahb fails on
# the per-edge irq check with the interrupt register one hclk edge late.
ECO_BENCH_DIR       = $(ECO_DIR)/bench
ECO_IRQ_TESTS       = ahb
ECO_IRQ_PROBE_DIR   = $(ECO_DIR)/irq_probe
ECO_IRQ_PROBE_PATCH = tests/cases/irq_late.patch
ECO_IRQ_PROBE_TEST  = ahb
ECO_IRQ_PROBE_TEXT  = at an hclk edge where the register model holds

# Runs the tests of $(1) on the patched copy, one line a run like make bench,
# and fails if any run fails
define eco_bench_runs
	@mkdir -p $(ECO_BENCH_DIR)
	@failed=0; \
	for test in $(1); do \
	    start=$$(date +%s%N); \
	    $(SIM_RUN) $(ECO_RTL) $(ECO_BENCH) --top galago_pea_tb +test=$$test \
	        > $(ECO_BENCH_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$status -eq 0 ] && tail -n 1 $(ECO_BENCH_DIR)/$$test.log | grep -q '^BENCH PASS'; then \
	        printf 'PASS %s (%d.%02d s)\n' $$test $$((ms / 1000)) $$((ms % 1000 / 10)); \
	    else \
	        echo "FAIL $$test ($(ECO_BENCH_DIR)/$$test.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: eco-bench eco-bench-irq eco-irq-probe

eco-bench: $(ECO_SRC)/design.json
	$(call eco_bench_runs,$(BENCH_TESTS))

eco-bench-irq: $(ECO_SRC)/design.json
	$(call eco_bench_runs,$(ECO_IRQ_TESTS))

eco-irq-probe: $(ECO_SRC)/design.json
	rm -rf $(ECO_IRQ_PROBE_DIR)
	mkdir -p $(ECO_IRQ_PROBE_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_IRQ_PROBE_DIR)/
	patch -p1 -d $(ECO_IRQ_PROBE_DIR) --no-backup-if-mismatch --quiet < $(ECO_IRQ_PROBE_PATCH)
	@if $(SIM_RUN) $(addprefix $(ECO_IRQ_PROBE_DIR)/,$(RTL_FILES) $(BENCH_FILES)) --top galago_pea_tb \
	        +test=$(ECO_IRQ_PROBE_TEST) > $(ECO_IRQ_PROBE_DIR)/$(ECO_IRQ_PROBE_TEST).log 2>&1 \
	    && tail -n 1 $(ECO_IRQ_PROBE_DIR)/$(ECO_IRQ_PROBE_TEST).log | grep -q '^BENCH PASS'; then \
	    echo "FAIL eco-irq-probe: test=$(ECO_IRQ_PROBE_TEST) passed with the interrupt register one edge late"; \
	    exit 1; \
	fi
	@grep -m 3 '$(ECO_IRQ_PROBE_TEXT)' $(ECO_IRQ_PROBE_DIR)/$(ECO_IRQ_PROBE_TEST).log \
	    || { echo "FAIL eco-irq-probe: test=$(ECO_IRQ_PROBE_TEST) failed without the per-edge irq check"; exit 1; }
	@echo "PASS eco-irq-probe ($(ECO_IRQ_PROBE_DIR)/$(ECO_IRQ_PROBE_TEST).log)"
