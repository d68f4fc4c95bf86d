# One-line RTL faults that a bench run must refuse
#
# Each fault NAME gives FAULT_NAME_RTL, the RTL file it changes; FAULT_NAME_SED, a sed script
# that must change exactly one line of that file; FAULT_NAME_TEST, the run that must fail it;
# and FAULT_NAME_SECONDS, that run's time limit. test-bench-NAME writes the changed copy in
# FAULT_DIR/NAME, builds the bench on it and passes only if the run ends with the bench's own
# BENCH FAIL. A crash, a time-out or a case that does not load is no refusal.

FAULT_DIR ?= build/bench_faults

# Mutant 99 of the sign-off's draw: issue_gate gets 1 in ISS_LOW too, so every batch of a
# period waits for the period's gate. Only the long run can catch it (tests/cases/README.rst).
FAULT_long_RTL := rtl/srch_sched.sv
FAULT_long_SED := /^        ISS_LOW: begin\$$/,/^        end\$$/ s/issue_gate <= 1'b0;/issue_gate <= 1'b1;/
FAULT_long_TEST := smpwrap
FAULT_long_SECONDS := 900

# The group decoder leaves PAUSED while upd_pause is still high and stays there once it falls.
FAULT_pause_RTL := rtl/srch_groups.sv
FAULT_pause_SED := /^        PAUSED: begin\$$/,/^        end\$$/ s/if (!upd_pause) begin/if (!(!upd_pause)) begin/
FAULT_pause_TEST := gap
FAULT_pause_SECONDS := 120

define bench_fault
FAULT_$(1)_COPY := $(FAULT_DIR)/$(1)/rtl/$(notdir $(FAULT_$(1)_RTL))

$$(FAULT_$(1)_COPY): $(FAULT_$(1)_RTL) tb/faults.mk
	@mkdir -p $$(@D)
	@echo "test-bench-$(1): patching a copy of $(FAULT_$(1)_RTL)"
	@sed "$$(FAULT_$(1)_SED)" $(FAULT_$(1)_RTL) > $$@.tmp
	@changed=$$$$(diff $(FAULT_$(1)_RTL) $$@.tmp | grep -c '^>'); \
	if [ "$$$$changed" != 1 ]; then \
		echo "test-bench-$(1): FAIL, the patch changed $$$$changed lines of $(FAULT_$(1)_RTL), not 1"; rm -f $$@.tmp; exit 1; \
	fi
	@diff $(FAULT_$(1)_RTL) $$@.tmp | sed 's/^/    /'
	@mv $$@.tmp $$@

$(FAULT_DIR)/$(1)/Vsrch_tb: $$(patsubst $(FAULT_$(1)_RTL),$$(FAULT_$(1)_COPY),$$(RTL_FILES)) $$(BENCH_FILES) $$(wildcard tb/*.svh) $$(CELL_FILES) design.json
	@echo "test-bench-$(1): building the bench on the copy in $(FAULT_DIR)/$(1)"
	$$(BENCH_VERILATE) \
		-Mdir $(FAULT_DIR)/$(1)/obj -o $$(abspath $$@) \
		$$(SRAM_FILES) $$(CELL_FILES) $$(patsubst $(FAULT_$(1)_RTL),$$(FAULT_$(1)_COPY),$$(RTL_FILES)) $$(BENCH_FILES) \
		> $(FAULT_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(FAULT_DIR)/$(1)/build.log; exit 1; }

test-bench-$(1): $(FAULT_DIR)/$(1)/Vsrch_tb
	@echo "test-bench-$(1): running +test=$(FAULT_$(1)_TEST) on the changed copy"
	@start=$$$$(date +%s.%N); \
	timeout $(FAULT_$(1)_SECONDS) $(FAULT_DIR)/$(1)/Vsrch_tb +test=$(FAULT_$(1)_TEST) +period_ns=$$(BENCH_PERIOD_NS) \
		> $(FAULT_DIR)/$(1)/$(FAULT_$(1)_TEST).log 2>&1; \
	code=$$$$?; \
	seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	last=$$$$(grep -v '^- ' $(FAULT_DIR)/$(1)/$(FAULT_$(1)_TEST).log | tail -n 1); \
	grep -E 'ERROR|FIGURE|report [0-9]+:' $(FAULT_DIR)/$(1)/$(FAULT_$(1)_TEST).log | tail -n 8 | sed 's/^/    /'; \
	if [ $$$$code -ne 124 ] && [ "$$$$last" = "BENCH FAIL" ]; then \
		printf 'test-bench-$(1): refused by %s, %.1f s\n' $(FAULT_$(1)_TEST) $$$$seconds; \
	else \
		printf 'test-bench-$(1): FAIL, not refused by %s, %.1f s, exit %s (%s)\n' $(FAULT_$(1)_TEST) $$$$seconds $$$$code "$$$$last"; exit 1; \
	fi

.PHONY: test-bench-$(1)
endef

$(foreach fault,long pause,$(eval $(call bench_fault,$(fault))))
