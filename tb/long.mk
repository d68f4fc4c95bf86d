# Long testbench run and its mutant

LONG_DIR ?= build/bench_long
LONG_TEST := smpwrap
LONG_SECONDS ?= 900
LONG_MUTANT_DIR := $(LONG_DIR)/mutant
LONG_MUTANT_BIN := $(LONG_DIR)/Vsrch_tb_mutant
LONG_MUTANT_RTL := $(patsubst rtl/srch_sched.sv,$(LONG_MUTANT_DIR)/srch_sched.sv,$(RTL_FILES))

.PHONY: bench-long test-bench-long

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

# Patch the scheduler as sign-off mutant 99 does: issue_gate gets 1 in ISS_LOW too, so every
# batch of a period waits for the period's gate. Exactly one line must change.
$(LONG_MUTANT_DIR)/srch_sched.sv: rtl/srch_sched.sv tb/long.mk
	@mkdir -p $(LONG_MUTANT_DIR)
	@echo "test-bench-long: patching issue_gate in a copy of rtl/srch_sched.sv"
	@sed "/^        ISS_LOW: begin\$$/,/^        end\$$/ s/issue_gate <= 1'b0;/issue_gate <= 1'b1;/" \
		rtl/srch_sched.sv > $@.tmp
	@changed=$$(diff rtl/srch_sched.sv $@.tmp | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "test-bench-long: FAIL, the patch changed $$changed lines of rtl/srch_sched.sv, not 1"; rm -f $@.tmp; exit 1; \
	fi
	@diff rtl/srch_sched.sv $@.tmp | sed 's/^/    /'
	@mv $@.tmp $@

$(LONG_MUTANT_BIN): $(LONG_MUTANT_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(CELL_FILES) design.json
	@echo "test-bench-long: building the mutant bench in $(LONG_DIR)"
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module srch_tb $(BENCH_INC) \
		-Mdir $(LONG_DIR)/mutant_obj -o $(abspath $@) \
		$(SRAM_FILES) $(CELL_FILES) $(LONG_MUTANT_RTL) $(BENCH_FILES) > $(LONG_DIR)/mutant_build.log 2>&1 \
		|| { tail -n 20 $(LONG_DIR)/mutant_build.log; exit 1; }

# Run the long case on the mutant and pass only if the bench fails it with its own verdict.
# A crash, a time-out or a case that does not load is no refusal.
test-bench-long: $(LONG_MUTANT_BIN)
	@echo "test-bench-long: running +test=$(LONG_TEST) on the mutant"
	@start=$$(date +%s.%N); \
	timeout $(LONG_SECONDS) $(LONG_MUTANT_BIN) +test=$(LONG_TEST) +period_ns=$(BENCH_PERIOD_NS) > $(LONG_DIR)/$(LONG_TEST)_mutant.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(LONG_DIR)/$(LONG_TEST)_mutant.log | tail -n 1); \
	grep -E 'ERROR|FIGURE|report [0-9]+:' $(LONG_DIR)/$(LONG_TEST)_mutant.log | head -n 8 | sed 's/^/    /'; \
	if [ $$code -ne 124 ] && [ "$$last" = "BENCH FAIL" ]; then \
		printf 'test-bench-long: mutant refused by %s, %.1f s\n' $(LONG_TEST) $$seconds; \
	else \
		printf 'test-bench-long: FAIL, mutant not refused by %s, %.1f s, exit %s (%s)\n' $(LONG_TEST) $$seconds $$code "$$last"; exit 1; \
	fi
