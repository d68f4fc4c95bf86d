# Long testbench run
#
# Its mutant test, test-bench-long, is in tb/faults.mk.

LONG_DIR ?= build/bench_long
LONG_TEST := smpwrap
LONG_SECONDS ?= 900

.PHONY: bench-long

# Run the long case on the bench binary and pass only on its pass line.
bench-long: $(BENCH_BIN)
	@mkdir -p $(LONG_DIR)
	@echo "bench-long: running +test=$(LONG_TEST) on $(BENCH_BIN)"
	@start=$$(date +%s.%N); \
	timeout $(LONG_SECONDS) $(BENCH_BIN) +test=$(LONG_TEST) +period_ns=$(BENCH_PERIOD_NS) > $(LONG_DIR)/$(LONG_TEST).log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(LONG_DIR)/$(LONG_TEST).log | tail -n 1); \
	grep -E 'ERROR|FIGURE|report [0-9]+:' $(LONG_DIR)/$(LONG_TEST).log | head -n 8 | sed 's/^/    /'; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LONG_DIR)/$(LONG_TEST).log; then \
		printf 'bench-long: %s PASS %.1f s\n' $(LONG_TEST) $$seconds; \
	else \
		printf 'bench-long: %s FAIL %.1f s, exit %s (%s)\n' $(LONG_TEST) $$seconds $$code "$$last"; exit 1; \
	fi
