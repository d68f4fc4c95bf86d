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
XCHECK_DESIGN ?= design.json
$(POPPY_FILES): $(XCHECK_DESIGN)
	mkdir -p $(POPPY_DIR)
	python3 -c "import glob, json, os; d = json.load(open('$(XCHECK_DESIGN)')); \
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

# Scan shift through every chain of the stitched netlist, or of the routed one once it exists
SCAN_FLOW ?= build/flow
SCAN_NETLIST ?= $(firstword $(wildcard $(SCAN_FLOW)/6_final.v) $(SCAN_FLOW)/5_stitch.v)
SCAN_CHAINS ?= $(SCAN_FLOW)/reports/scan_chains.txt
SCAN_DIR := $(POPPY_DIR)/scan
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_FILES := $(SCAN_DIR)/files.f

.PHONY: sim-scan test-sim-scan

# List the kit's cell and SRAM models; the netlist follows on the command line.
$(SCAN_FILES): design.json
	mkdir -p $(SCAN_DIR)
	python3 -c "import json, os; d = json.load(open('design.json')); \
		sram = os.path.expandvars('$(SRAM_VERILOG)'); cells = os.path.expandvars('$(CELL_VERILOG)'); \
		print('+define+FUNCTIONAL\n-nospecify'); \
		print(cells + '/sg13g2_udp.v\n' + cells + '/sg13g2_stdcell.v'); \
		print(sram + '/RM_IHPSG13_1P_core_behavioral_bm_bist.v'); \
		print('\n'.join(sram + '/' + m + '.v' for m in d['macros']))" > $@

# Take the chain lengths from the stitching report on every run.
scan_lengths = python3 flow/scan_lengths.py $(SCAN_CHAINS) $(SCAN_DIR)/lengths.hex

# Shift one netlist with one lengths file into one log; pass only on exit 0 and BENCH PASS last.
scan_run = poppy sim -f $(SCAN_FILES) $(1) tb/srch_scan_tb.sv --top srch_scan_tb --seed $(POPPY_SEED) \
	$(POPPY_OPTIONS) +lengths=$(2) > $(3) 2>&1; \
	status=$$?; [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ]

sim-scan: $(SCAN_FILES)
	@$(scan_lengths)
	@echo "sim-scan: shifting through $(SCAN_NETLIST) (log $(SCAN_DIR)/scan.log)"
	@if $(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/lengths.hex,$(SCAN_DIR)/scan.log); then \
		grep 'pattern out\|mismatches over' $(SCAN_DIR)/scan.log; echo "sim-scan: PASS"; \
	else tail -n 15 $(SCAN_DIR)/scan.log; echo "sim-scan: FAIL"; exit 1; fi

# Checks seen failing on bad inputs
test-sim-scan: $(SCAN_FILES)
	@$(scan_lengths)
	@echo "test-sim-scan: a chain length off by one must fail"
	@python3 -c "import sys; words = open(sys.argv[1]).read().split(); \
		words[0] = '%08x' % (int(words[0], 16) + 1); print('\n'.join(words))" \
		$(SCAN_DIR)/lengths.hex > $(SCAN_DIR)/lengths_off.hex
	@if $(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/lengths_off.hex,$(SCAN_DIR)/test_length.log); then \
		echo "test-sim-scan: FAIL, the wrong length passed"; exit 1; fi
	@grep 'mismatches over' $(SCAN_DIR)/test_length.log
	@echo "test-sim-scan: a netlist with scan_in[0] and scan_in[1] swapped must fail"
	@sed 's/scan_in\[0\]/scan_in_swap/g; s/scan_in\[1\]/scan_in[0]/g; s/scan_in_swap/scan_in[1]/g' \
		$(SCAN_NETLIST) > $(SCAN_DIR)/swapped.v
	@if $(call scan_run,$(SCAN_DIR)/swapped.v,$(SCAN_DIR)/lengths.hex,$(SCAN_DIR)/test_swap.log); then \
		echo "test-sim-scan: FAIL, the swapped netlist passed"; exit 1; fi
	@grep 'mismatches over' $(SCAN_DIR)/test_swap.log
	@echo "test-sim-scan: PASS, both refused"
