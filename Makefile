# Cell searcher build

DESIGN_JSON ?= design.json
THREADS := 8
SHELL := /bin/bash

BUILD_DIR := build/flow
EOL_DIR := build/eol
LOG_DIR := $(BUILD_DIR)/logs
STAMP = $(PYTHON) flow/stamp.py

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SIGNOFF_SDC_DIR := /opt/signoff

# Design
DESIGN_TOP = $(shell $(PYTHON) flow/design.py $(DESIGN_JSON) top)
DESIGN_FILES = $(shell $(PYTHON) flow/design.py $(DESIGN_JSON) files)
MACROS = $(shell $(PYTHON) flow/design.py $(DESIGN_JSON) macros)
# The kit's own SRAM views come first. The copies in the platform give the
# data outputs a load limit of 6.4e-14 pF, a unit slip that no load meets.
macro_view = $(firstword $(wildcard $(KIT_SRAM)/$(1)) $(wildcard $(PLATFORM_DIR)/$(1)))
MACRO_LEFS = $(foreach macro,$(MACROS),$(call macro_view,lef/$(macro).lef))
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_slow_1p08V_125C.lib))

# Constraints
SDC_FUNC := constraints/func.sdc
EOL_CORNER := slow
EOL_FILES := $(EOL_DIR)/derate_slow.tcl $(EOL_DIR)/derate_typical.tcl $(EOL_DIR)/derate_fast.tcl \
	$(EOL_DIR)/transition.tcl $(EOL_DIR)/clock_ndr.tcl

# Cells that no step may pick
# Clock gates come only through their wrapper, sighold and the drive-2 reset
# flop are barred by the kit's own flow, and the design has no latch or
# three-state bus. Synthesis also leaves out the scan flops, which the scan
# swap puts in after the floorplan.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
SYNTH_DONT_USE := sg13g2_sdfrbp_* sg13g2_sdfrbpq_*

# Floorplan
CORE_UTILIZATION := 0.52
CORE_ASPECT := 1.5
MACRO_CHANNEL := 80
CHANNEL_REGISTERS := 20
ROUTE_LAYERS := Metal2-Metal5
PIN_ORDER := flow/srch.pins

# Power grid
PDN_TM1_WIDTH := 2.2
PDN_TM1_PITCH := 75.6
PDN_TM1_OFFSET := 13.6
PDN_SRAM_M5_WIDTH := 2.0
PDN_SRAM_M5_PITCH := 20.0
PDN_SRAM_M5_OFFSET := 5.0

# Placement
PLACE_DENSITY := 0.60
SCAN_CHAINS_CORE := 3

FLOW_SETTINGS = DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(BUILD_DIR) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIB=$(CELL_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" SDC=$(SDC_FUNC) EOL_CORNER=$(EOL_CORNER) \
	DONT_USE="$(DONT_USE)" CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
	MACRO_CHANNEL=$(MACRO_CHANNEL) CHANNEL_REGISTERS=$(CHANNEL_REGISTERS) ROUTE_LAYERS=$(ROUTE_LAYERS) \
	PIN_ORDER=$(PIN_ORDER) PDN_TM1_WIDTH=$(PDN_TM1_WIDTH) PDN_TM1_PITCH=$(PDN_TM1_PITCH) \
	PDN_TM1_OFFSET=$(PDN_TM1_OFFSET) PDN_SRAM_M5_WIDTH=$(PDN_SRAM_M5_WIDTH) \
	PDN_SRAM_M5_PITCH=$(PDN_SRAM_M5_PITCH) PDN_SRAM_M5_OFFSET=$(PDN_SRAM_M5_OFFSET) \
	PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS_CORE=$(SCAN_CHAINS_CORE) \
	SYNCHRONIZERS=$(BUILD_DIR)/synchronizers.txt
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
FLOW_COMMON = flow/setup.tcl $(SDC_FUNC) $(EOL_FILES) $(KIT_FILES)

.PHONY: all synth floorplan scan place groute ci-flow early eol check-floorplan test-eol \
	test-floorplan-check versions clean FORCE

all: groute

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/5_stitch.odb
groute: $(BUILD_DIR)/6_groute.odb
eol: $(EOL_DIR)/eol.json

$(BUILD_DIR) $(LOG_DIR):
	mkdir -p $@

# End-of-life set-up
$(EOL_DIR)/eol.key: FORCE
	@$(STAMP) $@ --files flow/eol_setup.py $(TECH_LEF) $(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST)

$(EOL_DIR)/eol.json: $(EOL_DIR)/eol.key
	$(PYTHON) flow/eol_setup.py --tech-lef $(TECH_LEF) --out $(EOL_DIR) \
		--liberty slow=$(CELL_LIB_SLOW) --liberty typical=$(CELL_LIB_TYP) --liberty fast=$(CELL_LIB_FAST)

$(EOL_FILES): $(EOL_DIR)/eol.json

# Synthesis
$(BUILD_DIR)/synth.key: $(EOL_DIR)/eol.json FORCE | $(BUILD_DIR)
	@$(STAMP) $@ --design $(DESIGN_JSON) --files tools/synth.tcl tools/sdc_folders.sdc flow/hierarchy.py \
		$(SDC_FUNC) $(EOL_FILES) $(KIT_FILES) --values "$(DONT_USE) $(SYNTH_DONT_USE)" $(THREADS)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.key
	rm -rf $(BUILD_DIR)/stages
	@echo "flow: module hierarchy"
	@$(call hierarchy_run,$(BUILD_DIR)/hierarchy.sv)
	$(PYTHON) flow/hierarchy.py $(BUILD_DIR)/hierarchy.sv $(DESIGN_TOP) srch_sync srch_reset_sync \
		> $(BUILD_DIR)/synchronizers.txt
	@echo "flow: synthesis (log $(BUILD_DIR)/synth.log)"
	@$(call synth_run,$(BUILD_DIR))
	mkdir -p $(BUILD_DIR)/synth
	cp $@ $(BUILD_DIR)/synth/$(DESIGN_TOP).v
	@cat $(BUILD_DIR)/synth_results.txt

# Layout stages
# Each stage keeps its database for restarts and a DEF for the open tools.
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ --files flow/floorplan.tcl flow/pdn.tcl $(PIN_ORDER) $(FLOW_COMMON) $(BUILD_DIR)/1_synth.v \
		--values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key | $(LOG_DIR)
	@echo "flow: floorplan (log $(LOG_DIR)/2_floorplan.log)"
	@$(FLOW_SETTINGS) NETLIST=$(BUILD_DIR)/1_synth.v $(call pnr_run,flow/floorplan.tcl,$(LOG_DIR)/2_floorplan.log)

$(BUILD_DIR)/scan.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/scan.key | $(LOG_DIR)
	@echo "flow: scan_swap (log $(LOG_DIR)/3_scan.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/2_floorplan.odb $(call pnr_run,flow/scan_swap.tcl,$(LOG_DIR)/3_scan.log)

$(BUILD_DIR)/place.key: $(BUILD_DIR)/3_scan.odb FORCE
	@$(STAMP) $@ --files flow/place.tcl $(FLOW_COMMON) $(BUILD_DIR)/3_scan.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.key | $(LOG_DIR)
	@echo "flow: place (log $(LOG_DIR)/4_place.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/3_scan.odb $(call pnr_run,flow/place.tcl,$(LOG_DIR)/4_place.log)

$(BUILD_DIR)/stitch.key: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ --files flow/scan_stitch.tcl flow/check_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/4_place.odb \
		$(BUILD_DIR)/synchronizers.txt --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/stitch.key | $(LOG_DIR)
	@echo "flow: scan_stitch (log $(LOG_DIR)/5_stitch.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/4_place.odb $(call pnr_run,flow/scan_stitch.tcl,$(LOG_DIR)/5_stitch.log)

$(BUILD_DIR)/groute.key: $(BUILD_DIR)/5_stitch.odb FORCE
	@$(STAMP) $@ --files flow/groute.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_stitch.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/groute.key | $(LOG_DIR)
	@echo "flow: groute (log $(LOG_DIR)/6_groute.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/5_stitch.odb $(call pnr_run,flow/groute.tcl,$(LOG_DIR)/6_groute.log)

# Equivalence of the placed netlist
$(BUILD_DIR)/equiv.key: $(BUILD_DIR)/5_stitch.odb FORCE
	@$(STAMP) $@ --design $(DESIGN_JSON) --files tools/equiv.py $(BUILD_DIR)/5_stitch.v $(KIT_FILES)

$(BUILD_DIR)/equiv.pass: $(BUILD_DIR)/equiv.key
	rm -f $@
	$(call equiv_run,$(BUILD_DIR)/5_stitch.v,$(BUILD_DIR)/equiv,$(BUILD_DIR)/stages)
	touch $@

# Checks
check-floorplan: $(BUILD_DIR)/5_stitch.odb
	$(PYTHON) flow/check_floorplan.py --def $(BUILD_DIR)/5_stitch.def --tech-lef $(TECH_LEF) \
		--macro-lefs $(MACRO_LEFS) --cell-lef $(SC_LEF) --chains $(BUILD_DIR)/reports/scan_chains.txt \
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS)

ci-flow: $(BUILD_DIR)/5_stitch.odb $(BUILD_DIR)/equiv.pass check-floorplan
	cp $(BUILD_DIR)/5_stitch.def $(BUILD_DIR)/srch_placed.def
	@echo "ci-flow: placed DEF for the early sign-off in $(BUILD_DIR)/srch_placed.def"

SIGNOFF_CONFIG ?= signoff/srch.toml
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/srch_placed.def

# Checks seen failing on bad inputs
test-eol:
	@echo "test-eol: a technology LEF without a Metal5 width must stop the set-up"
	@if $(PYTHON) flow/eol_setup.py --tech-lef tests/cases/eol_no_metal5_width.lef --out $(BUILD_DIR)/test_eol \
		--liberty slow=$(CELL_LIB_SLOW) --liberty typical=$(CELL_LIB_TYP) --liberty fast=$(CELL_LIB_FAST); \
		then echo "test-eol: FAIL, the bad LEF was accepted"; exit 1; else echo "test-eol: PASS, refused"; fi

test-floorplan-check:
	@echo "test-floorplan-check: a DEF with a rotated macro and a pin on the north edge must fail"
	@if $(PYTHON) flow/check_floorplan.py --def tests/cases/floorplan_bad.def --tech-lef $(TECH_LEF) \
		--macro-lefs $(MACRO_LEFS) --cell-lef $(SC_LEF) --chains tests/cases/floorplan_bad_chains.txt \
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS); \
		then echo "test-floorplan-check: FAIL, the bad floorplan passed"; exit 1; \
		else echo "test-floorplan-check: PASS, refused"; fi

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD_DIR)/[0-9]_* $(BUILD_DIR)/*.key $(BUILD_DIR)/stages $(BUILD_DIR)/equiv* \
		$(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/synth $(BUILD_DIR)/synth_* $(BUILD_DIR)/synth.* $(BUILD_DIR)/hierarchy* \
		$(BUILD_DIR)/synchronizers.txt $(BUILD_DIR)/srch_placed.def $(BUILD_DIR)/test_eol $(EOL_DIR)

FORCE:
