# Testbench build and runs in Verilator

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= 8.68
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

design_list = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
RTL_FILES := $(call design_list,d['files'])
BENCH_FILES := $(call design_list,d['bench']['files'])
BENCH_INC := $(call design_list,'-I' + i for i in d['bench']['inc'])
SRAM_FILES := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(call design_list,d['macros']),$(SRAM_VERILOG)/$(macro).v)
CELL_FILES := $(wildcard tb/cells/*.v)

BENCH_BIN := $(BENCH_DIR)/Vsrch_tb

# The bench's build command, shared with the copies that carry a fault (tb/faults.mk); each use
# adds its object folder, output and sources.
BENCH_VERILATE = verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	+define+FUNCTIONAL --top-module srch_tb $(BENCH_INC)

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) $(CELL_FILES) design.json
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) \
		-Mdir $(BENCH_DIR)/obj --Mdir $(BENCH_DIR)/obj -o ../Vsrch_tb \
		$(SRAM_FILES) $(CELL_FILES) $(RTL_FILES) $(BENCH_FILES)

# Run every plusargs entry of design.json, each from the project root, as sign-off does.
bench: $(BENCH_BIN)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
		> $(BENCH_DIR)/plusargs.txt
	@status=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
			printf '%-40s PASS %6.1f s\n' "$$name" $$seconds; \
		else \
			printf '%-40s FAIL %6.1f s (%s)\n' "$$name" $$seconds "$$last"; status=1; \
		fi; \
	done < $(BENCH_DIR)/plusargs.txt; exit $$status
