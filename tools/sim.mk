# Testbench runs in Poppy, the four-state simulator

POPPY_DIR ?= build/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 3
POPPY_PERIOD_NS ?= 8.68
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POPPY_FILES := $(POPPY_DIR)/files.f
POPPY_OPTIONS := --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache

.PHONY: sim sim-xcheck

# Write the design's sources, the kit's SRAM models and the clock-gate model into one list.
$(POPPY_FILES): design.json
	mkdir -p $(POPPY_DIR)
	python3 -c "import glob, json, os; d = json.load(open('design.json')); \
		sram = os.path.expandvars('$(SRAM_VERILOG)'); \
		print('+define+FUNCTIONAL'); \
		print('\n'.join('-I' + i for i in d['bench']['inc'])); \
		print(sram + '/RM_IHPSG13_1P_core_behavioral_bm_bist.v'); \
		print('\n'.join(sram + '/' + m + '.v' for m in d['macros'])); \
		print('\n'.join(sorted(glob.glob('tb/cells/*.v')))); \
		print('\n'.join(d['files']))" > $@

# Check that no control output is unknown once both resets have acted.
sim-xcheck: $(POPPY_FILES)
	poppy sim -f $(POPPY_FILES) tb/srch_xcheck_tb.sv --top srch_xcheck_tb --seed $(POPPY_SEED) \
		$(POPPY_OPTIONS) > $(POPPY_DIR)/xcheck.log 2>&1; \
	status=$$?; tail -n 3 $(POPPY_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POPPY_DIR)/xcheck.log

# Run every plusargs entry of design.json through the same testbench in four states.
sim: $(POPPY_FILES)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
		> $(POPPY_DIR)/plusargs.txt
	@status=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g; s/verilator+[a-z+]*[0-9]*//g; s/,*$$//'); \
		plusargs=$$(echo $$args | tr ' ' '\n' | grep -v '^+verilator+' | tr '\n' ' '); \
		poppy sim -f $(POPPY_FILES) tb/srch_tb.sv --top srch_tb --seed $(POPPY_SEED) $(POPPY_OPTIONS) \
			$$plusargs +period_ns=$(POPPY_PERIOD_NS) > $(POPPY_DIR)/$$name.log 2>&1; \
		code=$$?; last=$$(grep -v '^- ' $(POPPY_DIR)/$$name.log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$name PASS"; \
		else echo "$$name FAIL ($$last)"; status=1; fi; \
	done < $(POPPY_DIR)/plusargs.txt; exit $$status
