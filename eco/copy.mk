# Metal revision 1 sources and bench

ECO_SRC := build/eco/src
ECO_PATCH := eco/rev1.patch
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_BENCH_DIR ?= build/eco/bench
ECO_BENCH_RTL ?= $(ECO_SRC)/rtl
ECO_BASE_DIR := build/eco/bench_1_1

# Case files that the revision's new checks change
# The reset runs gain the resets of their read-only sweep. Every other
# ctrl.hex differs from its committed case only in the CONFIG value that
# its reads expect, and every other file is byte-equal.
ECO_NEW_RUNS := axi reset_core reset_cfg reset_both
ECO_CHANGED := $(addsuffix /ctrl.hex,$(ECO_NEW_RUNS)) $(addsuffix /time.hex,$(filter reset_%,$(ECO_NEW_RUNS)))
ECO_CONFIG_OLD := 00002418
ECO_CONFIG_NEW := 00012418
ECO_RUNS = $(patsubst tests/cases/%/ctrl.hex,%,$(wildcard tests/cases/*/ctrl.hex))
ECO_INPUTS = design.json $(ECO_PATCH) eco/copy.mk \
	$(shell find rtl tb model tests/cases -type f ! -name '*.pyc' | LC_ALL=C sort)

# map a CONFIG read's expected value back to 1.1
ECO_CONFIG_SED := s/^\(.\{8\}06.\{2\}0004ffffffff\)$(ECO_CONFIG_NEW)/\1$(ECO_CONFIG_OLD)/

.PHONY: eco-src eco-bench test-eco-bench

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC).key: FORCE
	@$(STAMP) $@ --files $(ECO_INPUTS) --values "$(ECO_SRC) $(ECO_CHANGED) $(ECO_CONFIG_OLD) $(ECO_CONFIG_NEW)"

# Point the copy's design.json into the copy, and its runs at the copy's cases.
define eco_design_py
import json, sys
src = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["model"] = f"{src}/{design['model']}"
for key in ("files", "inc", "data"):
    bench[key] = [f"{src}/{name}" for name in bench[key]]
bench["plusargs"] = [f"{args} +cases={src}/tests/cases" for args in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export eco_design_py

$(ECO_SRC)/design.json: $(ECO_SRC).key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_CASES)
	rm -rf $(ECO_SRC)/model/__pycache__
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)

	@echo "eco-src: writing every case with the patched model (log $(ECO_SRC)/make_cases.log)"
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py > make_cases.log

# compare with the committed cases
	@for run in $(ECO_RUNS); do \
		for file in ctrl time samples reports; do \
			old=tests/cases/$$run/$$file.hex; new=$(ECO_CASES)/$$run/$$file.hex; \
			if echo " $(ECO_CHANGED) " | grep -q " $$run/$$file.hex "; then \
				if cmp -s $$old $$new; then echo "eco-src: FAIL, $$run/$$file.hex has not changed"; exit 1; fi; \
				echo "eco-src: $$run/$$file.hex changed, $$(diff $$old $$new | grep -c '^>') records differ"; \
			elif [ $$file = ctrl ]; then \
				if cmp -s $$old $$new || ! sed '$(ECO_CONFIG_SED)' $$new | cmp -s - $$old; then \
					echo "eco-src: FAIL, $$run/ctrl.hex differs from the committed case in more than the CONFIG value"; exit 1; \
				fi; \
			elif ! cmp -s $$old $$new; then \
				echo "eco-src: FAIL, $$run/$$file.hex differs from the committed case"; exit 1; \
			fi; \
		done; \
	done
	@echo "eco-src: the other runs' cases are byte-equal to the committed ones, but for the CONFIG value"

	$(PYTHON) -c "$$eco_design_py" $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

# Bench of the copy
# ECO_BENCH_RTL=rtl builds it on the frozen RTL instead.
ECO_BENCH_BIN = $(ECO_BENCH_DIR)/Vsrch_tb
eco_design = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ECO_SRC)/design.json')); print(' '.join($(1)))")

$(ECO_BENCH_BIN): $(ECO_SRC)/design.json
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module srch_tb $(call eco_design,'-I' + i for i in d['bench']['inc']) \
		-Mdir $(ECO_BENCH_DIR)/obj -o ../Vsrch_tb $(SRAM_FILES) $(wildcard $(ECO_SRC)/tb/cells/*.v) \
		$(patsubst $(ECO_SRC)/rtl/%,$(ECO_BENCH_RTL)/%,$(call eco_design,d['files'])) \
		$(call eco_design,d['bench']['files'])

eco-bench: $(ECO_BENCH_BIN)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['bench']['plusargs']))" \
		> $(ECO_BENCH_DIR)/plusargs.txt
	@echo "eco-bench: $(ECO_BENCH_BIN) on $(ECO_BENCH_RTL)"
	@status=0; total=0; while read -r args; do \
		name=$$(echo $$args | sed 's/ +cases=[^ ]*//; s/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(ECO_BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log; then \
			printf '%-40s PASS %6.1f s\n' "$$name" $$seconds; \
		else \
			printf '%-40s FAIL %6.1f s (%s)\n' "$$name" $$seconds "$$last"; status=1; \
		fi; \
	done < $(ECO_BENCH_DIR)/plusargs.txt; \
	printf 'eco-bench: %.1f s in all\n' $$total; exit $$status

# The patched bench on the frozen RTL must fail every run with its own verdict.
test-eco-bench: $(ECO_SRC)/design.json
	@echo "test-eco-bench: the patched bench on the 1.1 RTL in $(ECO_BASE_DIR)"
	@mkdir -p $(ECO_BASE_DIR)
	@$(MAKE) --no-print-directory eco-bench ECO_BENCH_DIR=$(ECO_BASE_DIR) ECO_BENCH_RTL=rtl \
		> $(ECO_BASE_DIR)/runs.txt 2>&1; \
	grep -E ' (PASS|FAIL) ' $(ECO_BASE_DIR)/runs.txt; \
	runs=$$(grep -c '^+' $(ECO_BASE_DIR)/plusargs.txt); \
	refused=$$(grep -c ' FAIL .*(BENCH FAIL)$$' $(ECO_BASE_DIR)/runs.txt); \
	if [ "$$refused" = "$$runs" ]; then \
		echo "test-eco-bench: PASS, all $$runs runs refuse the 1.1 RTL"; \
	else \
		echo "test-eco-bench: FAIL, $$refused of $$runs runs refuse the 1.1 RTL"; exit 1; \
	fi
