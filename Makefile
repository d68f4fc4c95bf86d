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
# The outline is frozen with the RTL (the specification's Floorplan section
# derives it), so a later synthesis cannot move it. The core is 1.5:1 on the
# site grid, and the die adds 36 sites at each side and 3 rows at top and
# bottom for the nets that pass the macro columns on their outer side, which
# makes the die 1.5003:1. The limits' goals hold its area and ratio. A die
# with a wider core and margins routed worse at the energy memories
# (runs/lanes24_placement.rst).
CORE_UTILIZATION := 0.52
CORE_WIDTH := 2574.24
CORE_HEIGHT := 1716.12
DIE_WIDTH := 2608.80
DIE_HEIGHT := 1738.80
MACRO_CHANNEL := 80
CHANNEL_REGISTERS := 28
# Macros whose read registers stay out of the fences
FENCE_SKIP := u_accum.*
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
# At 0.60 the cells crowded the mouths of the east macro channels, and
# global routing overflowed by about 4,600 tracks; 0.50 left about 270, all
# in the die margin beside the macro columns.
PLACE_DENSITY := 0.50
SCAN_CHAINS_CORE := 3
# Tie cells
# Each tie cell serves at most eight loads, the kit's fanout limit. The
# flow gathers loads within 55 um of half-perimeter behind the clock tree,
# and the check allows 70 um once the tie cell stands legalized among them.
TIE_FANOUT := 8
TIE_CLUSTER := 55
TIE_SPAN := 70

FLOW_SETTINGS = DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(BUILD_DIR) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIB=$(CELL_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" SDC=$(SDC_FUNC) EOL_CORNER=$(EOL_CORNER) \
	DONT_USE="$(DONT_USE)" CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
	MACRO_CHANNEL=$(MACRO_CHANNEL) CHANNEL_REGISTERS=$(CHANNEL_REGISTERS) FENCE_SKIP='$(FENCE_SKIP)' ROUTE_LAYERS=$(ROUTE_LAYERS) \
	PIN_ORDER=$(PIN_ORDER) PDN_TM1_WIDTH=$(PDN_TM1_WIDTH) PDN_TM1_PITCH=$(PDN_TM1_PITCH) \
	PDN_TM1_OFFSET=$(PDN_TM1_OFFSET) PDN_SRAM_M5_WIDTH=$(PDN_SRAM_M5_WIDTH) \
	PDN_SRAM_M5_PITCH=$(PDN_SRAM_M5_PITCH) PDN_SRAM_M5_OFFSET=$(PDN_SRAM_M5_OFFSET) \
	PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS_CORE=$(SCAN_CHAINS_CORE) TIE_FANOUT=$(TIE_FANOUT) TIE_CLUSTER=$(TIE_CLUSTER) TIE_SPAN=$(TIE_SPAN) \
	SYNCHRONIZERS=$(BUILD_DIR)/synchronizers.txt
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
FLOW_COMMON = flow/setup.tcl $(SDC_FUNC) $(EOL_FILES) $(KIT_FILES)

all: groute

.PHONY: unit-cells all synth floorplan scan place groute cts hold-shift route eco final signoff ci-flow early eol check-floorplan test-eol test-layout-checks check-clock-routing check-clocks check-ties \
	check-current-density power-sources \
	test-floorplan-check versions clean FORCE


synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/5_stitch.odb
groute: $(BUILD_DIR)/6_groute.odb
eol: $(EOL_DIR)/eol.json
cts: $(BUILD_DIR)/4_cts.odb
hold-shift: $(BUILD_DIR)/4_shift.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
final: $(BUILD_DIR)/final/srch.gds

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
	@$(STAMP) $@ --files flow/place.tcl flow/tie_mend.tcl $(FLOW_COMMON) $(BUILD_DIR)/3_scan.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.key | $(LOG_DIR)
	@echo "flow: place (log $(LOG_DIR)/4_place.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/3_scan.odb $(call pnr_run,flow/place.tcl,$(LOG_DIR)/4_place.log)

$(BUILD_DIR)/stitch.key: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ --files flow/scan_stitch.tcl flow/spares.tcl flow/check_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/4_place.odb \
		$(BUILD_DIR)/synchronizers.txt --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/stitch.key | $(LOG_DIR)
	@echo "flow: scan_stitch (log $(LOG_DIR)/5_stitch.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/4_place.odb $(call pnr_run,flow/scan_stitch.tcl,$(LOG_DIR)/5_stitch.log)

$(BUILD_DIR)/groute.key: $(BUILD_DIR)/5_stitch.odb FORCE
	@$(STAMP) $@ --files flow/groute.tcl flow/route_layers.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_stitch.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/groute.key | $(LOG_DIR)
	@echo "flow: groute (log $(LOG_DIR)/6_groute.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/5_stitch.odb $(call pnr_run,flow/groute.tcl,$(LOG_DIR)/6_groute.log)

# Clock tree, routing and the final layout
MACRO_LIBS_FAST = $(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_fast_1p32V_m55C.lib))
LAYOUT_SETTINGS = $(FLOW_SETTINGS) PYTHON=$(PYTHON) CELL_LIB_FAST=$(CELL_LIB_FAST) MACRO_LIBS_FAST="$(MACRO_LIBS_FAST)" EOL_DIR=$(EOL_DIR)
LAYOUT_COMMON = $(FLOW_COMMON) flow/scenes.tcl $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)

$(BUILD_DIR)/cts.key: $(BUILD_DIR)/6_groute.odb FORCE
	@$(STAMP) $@ --files flow/cts.tcl flow/tie_share.tcl flow/tie_mend.tcl flow/clock_nets.tcl $(PNR_HOOKS) flow/clock_report.tcl flow/skew_groups.tcl flow/post_cts.tcl \
		flow/route_layers.tcl $(LAYOUT_COMMON) \
		$(BUILD_DIR)/6_groute.odb --values "$(LAYOUT_SETTINGS)"

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.key | $(LOG_DIR)
	@echo "flow: cts (log $(LOG_DIR)/4_cts.log)"
	@$(LAYOUT_SETTINGS) FLOW_DB=$(BUILD_DIR)/6_groute.odb $(call pnr_run,flow/cts.tcl,$(LOG_DIR)/4_cts.log)

# Hold in scan shift mode, timed with that mode's constraints
SDC_SHIFT := constraints/shift.sdc

$(BUILD_DIR)/shift.key: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ --files flow/hold_shift.tcl flow/post_cts.tcl flow/clock_report.tcl $(SDC_SHIFT) \
		$(LAYOUT_COMMON) $(BUILD_DIR)/4_cts.odb --values "$(LAYOUT_SETTINGS)"

$(BUILD_DIR)/4_shift.odb: $(BUILD_DIR)/shift.key | $(LOG_DIR)
	@echo "flow: hold_shift (log $(LOG_DIR)/4_shift.log)"
	@$(LAYOUT_SETTINGS) SDC=$(SDC_SHIFT) FLOW_DB=$(BUILD_DIR)/4_cts.odb \
		$(call pnr_run,flow/hold_shift.tcl,$(LOG_DIR)/4_shift.log)

ROUTE_TIME_LIMIT := 3000

$(BUILD_DIR)/route.key: $(BUILD_DIR)/4_shift.odb FORCE
	@$(STAMP) $@ --files flow/route.tcl flow/tie_mend.tcl flow/clock_nets.tcl flow/check_clock_routing.py $(PNR_HOOKS) flow/post_cts.tcl flow/route_layers.tcl flow/clock_report.tcl \
		$(LAYOUT_COMMON) $(BUILD_DIR)/4_shift.odb --values "$(LAYOUT_SETTINGS)" $(ROUTE_TIME_LIMIT)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.key | $(LOG_DIR)
	@echo "flow: route (log $(LOG_DIR)/5_route.log)"
	@$(LAYOUT_SETTINGS) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) FLOW_DB=$(BUILD_DIR)/4_shift.odb \
		$(call pnr_run,flow/route.tcl,$(LOG_DIR)/5_route.log)

$(BUILD_DIR)/eco.key: $(BUILD_DIR)/5_route.odb FORCE
	@$(STAMP) $@ --files flow/eco.tcl flow/tie_mend.tcl flow/post_cts.tcl flow/route_layers.tcl flow/clock_report.tcl flow/skew_groups.tcl flow/clock_nets.tcl \
		flow/check_clock_routing.py $(PNR_HOOKS) $(LAYOUT_COMMON) $(BUILD_DIR)/5_route.odb --values "$(LAYOUT_SETTINGS)"

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.key | $(LOG_DIR)
	@echo "flow: eco (log $(LOG_DIR)/5_eco.log)"
	@$(LAYOUT_SETTINGS) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) FLOW_DB=$(BUILD_DIR)/5_route.odb \
		$(call pnr_run,flow/eco.tcl,$(LOG_DIR)/5_eco.log)

$(BUILD_DIR)/final.key: $(BUILD_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ --files flow/final.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_eco.odb --values "$(FLOW_SETTINGS)"

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.key | $(LOG_DIR)
	@echo "flow: final (log $(LOG_DIR)/6_final.log)"
	@$(FLOW_SETTINGS) FLOW_DB=$(BUILD_DIR)/5_eco.odb $(call pnr_run,flow/final.tcl,$(LOG_DIR)/6_final.log)

# GDS
# The DEF is streamed with its LEF paths given whole, and the cells and
# SRAMs take their own layouts from the platform and the kit.
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT_SRAM)/gds/$(macro).gds)
$(BUILD_DIR)/final/srch.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	mkdir -p $(BUILD_DIR)/final
	cp $(BUILD_DIR)/6_final.def $(BUILD_DIR)/final/$(DESIGN_TOP).def
	cp $(BUILD_DIR)/6_final.v $(BUILD_DIR)/final/$(DESIGN_TOP).v
	$(PYTHON) flow/gds.py --def $(BUILD_DIR)/final/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
		$(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(MACRO_GDS) $(CELL_GDS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --out $@

# Cell count by unit
UNITS := srch_capture srch_code srch_array srch_energy srch_accum srch_groups srch_peaks srch_report srch_sched srch_cfg
unit-cells: | $(BUILD_DIR)
	@for unit in $(UNITS); do \
		echo "unit-cells: $$unit"; \
		$(call unit_cells_run,$$unit,8.68) > $(BUILD_DIR)/unit_$$unit.log 2>&1 || { tail -20 $(BUILD_DIR)/unit_$$unit.log; exit 1; }; \
	done
	@$(PYTHON) flow/unit_cells.py $(addprefix $(BUILD_DIR)/unit_,$(addsuffix .log,$(UNITS)))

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
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --die $(DIE_WIDTH) $(DIE_HEIGHT) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS) --tie-fanout $(TIE_FANOUT) --tie-span $(TIE_SPAN)

ci-flow: $(BUILD_DIR)/5_stitch.odb $(BUILD_DIR)/equiv.pass check-floorplan
	cp $(BUILD_DIR)/5_stitch.def $(BUILD_DIR)/srch_placed.def
	@echo "ci-flow: placed DEF for the early sign-off in $(BUILD_DIR)/srch_placed.def"

SIGNOFF_CONFIG ?= signoff/srch.toml
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/srch_placed.def

# Checks of the final layout
# The same checks can read the changed layout of a metal revision, with
# its own reports and sign-off.
FINAL_DEF = $(BUILD_DIR)/final/$(DESIGN_TOP).def
CHECK_REPORTS = $(BUILD_DIR)/reports
CHECK_IR = build/signoff/srch/ir
check-clock-routing: $(BUILD_DIR)/final/srch.gds
	$(PYTHON) flow/check_clock_routing.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --cell-lef $(SC_LEF) \
		--report $(CHECK_REPORTS)/clock_routing.txt

check-clocks: $(BUILD_DIR)/final/srch.gds
	$(PYTHON) flow/check_clocks.py --def $(FINAL_DEF) $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) \
		--insertion $(CHECK_REPORTS)/final_insertion.txt --skew-groups $(CHECK_REPORTS)/final_skew_groups.txt \
		--group-limit 0.2 --difference-limit 0.1 --report $(CHECK_REPORTS)/clocks.txt

# The tie cells are shared behind the clock tree, so their rules are judged
# on the final layout.
check-ties: $(BUILD_DIR)/final/srch.gds
	$(PYTHON) flow/check_floorplan.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
		--macro-lefs $(MACRO_LEFS) --cell-lef $(SC_LEF) --chains $(BUILD_DIR)/reports/scan_chains.txt \
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --die $(DIE_WIDTH) $(DIE_HEIGHT) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS) --tie-fanout $(TIE_FANOUT) --tie-span $(TIE_SPAN) --ties-only

# Current density reads the grid currents of the last sign-off run.
check-current-density:
	$(PYTHON) flow/check_current_density.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --ir-dir $(CHECK_IR) \
		--report $(CHECK_REPORTS)/current_density.txt

power-sources: $(BUILD_DIR)/final/srch.gds
	$(PYTHON) flow/power_sources.py --def $(FINAL_DEF) --pitch 151.2 --offset VDD=86.94 --offset VSS=162.54 \
		--out signoff/srch.power.toml

# SRAM power from the datasheets
# Accesses are counted from a sign-off's activity on each SRAM's enable, and
# the busiest instance of each macro type gives that type's figure
# (specification, Power).
SRAM_DOC := $(KIT_SRAM)/doc
SRAM_ACTIVITY ?= build/signoff/srch/activity/activity.tcl
sram-power:
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/sram_power.py --def $(FINAL_DEF) --activity $(SRAM_ACTIVITY) --doc-dir $(SRAM_DOC) \
		--clock-mhz 115.2 --toml signoff/srch.sram.toml --report $(BUILD_DIR)/reports/sram_power.txt

# Power by unit and kind against an earlier release
# POWER_BEFORE names that release's sign-off folder and final DEF.
POWER_BEFORE ?= build/release_2_0/signoff/srch build/release_2_0/flow/final/srch.def
power-report:
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/power_report.py --before $(firstword $(POWER_BEFORE))/power/instances.tsv $(lastword $(POWER_BEFORE)) \
		--after build/signoff/srch/power/instances.tsv $(FINAL_DEF) --activity build/signoff/srch/activity/activity.tcl \
		--out $(BUILD_DIR)/reports/power_compare.txt

# The ten worst setup and hold endpoints of each view against that release
RELEASE_VIEWS = $(foreach mode,func shift,$(addprefix $(mode)/,$(CORNER_slow) $(CORNER_typical) $(CORNER_fast)))
slack-compare:
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/compare_slacks.py --before $(firstword $(POWER_BEFORE)) --after build/signoff/srch \
		$(addprefix --view ,$(RELEASE_VIEWS)) --worst-only --out $(BUILD_DIR)/reports/slack_compare.txt > /dev/null
	@head -n 24 $(BUILD_DIR)/reports/slack_compare.txt

# Drive-1 buffers and delay cells by purpose, and cell area by class and
# unit, against an earlier release
# LAYOUT_BEFORE names that release's flow folder, which holds every stage's
# DEF.
LAYOUT_BEFORE ?= build/release_2_0/flow
buffer-classes: $(BUILD_DIR)/final/srch.gds
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/buffer_classes.py $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) \
		--layout before=$(LAYOUT_BEFORE) --layout after=$(BUILD_DIR) --out $(BUILD_DIR)/reports/buffer_classes.txt > /dev/null
	@sed -n '/^Summary/,$$p' $(BUILD_DIR)/reports/buffer_classes.txt

area-report: $(BUILD_DIR)/final/srch.gds
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/area_report.py --lef $(SC_LEF) --before $(LAYOUT_BEFORE)/final/$(DESIGN_TOP).def --after $(FINAL_DEF) \
		--out $(BUILD_DIR)/reports/area_compare.txt

# Sign-off of the final layout
# Every stage from synthesis to GDS, the whole sign-off run, then the
# project's own checks of the layout. The checks run even when sign-off
# fails, and the target fails if either does.
# The run renews runs/signoff.csv, so that the record check of the next run
# compares with this layout.
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?= --record
signoff: $(BUILD_DIR)/final/srch.gds power-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-clock-routing check-clocks check-current-density check-ties || status=1; \
	$(MAKE) sim-scan sim-xcheck test-metal-eco || status=1; \
	exit $$status

# DRC alone on the final layout, with the kit's extra rules
extra-drc: $(BUILD_DIR)/final/srch.gds
	signoff run signoff/srch_extra_drc.toml --only drc -j 4 --out build/signoff_extra_drc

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
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --die $(DIE_WIDTH) $(DIE_HEIGHT) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS) --tie-fanout $(TIE_FANOUT) --tie-span $(TIE_SPAN); \
		then echo "test-floorplan-check: FAIL, the bad floorplan passed"; exit 1; \
		else echo "test-floorplan-check: PASS, refused"; fi
	@echo "test-floorplan-check: tie nets with nine loads, two tie cells, 224 um of span and a fence edge between their pins must fail"
	@if $(PYTHON) flow/check_floorplan.py --def tests/cases/tie_bad.def --tech-lef $(TECH_LEF) \
		--macro-lefs $(MACRO_LEFS) --cell-lef $(SC_LEF) --chains tests/cases/floorplan_bad_chains.txt \
		--pin-order $(PIN_ORDER) --utilization $(CORE_UTILIZATION) --die $(DIE_WIDTH) $(DIE_HEIGHT) --channel $(MACRO_CHANNEL) --register-strip $(CHANNEL_REGISTERS) \
		--route-layers $(ROUTE_LAYERS) --tie-fanout $(TIE_FANOUT) --tie-span $(TIE_SPAN) > $(BUILD_DIR)/test_ties.txt; \
		then echo "test-floorplan-check: FAIL, the bad tie nets passed"; exit 1; fi
	@grep -q "FAIL every tie net has one tie cell and at most $(TIE_FANOUT) loads (tie_net_a (1 drivers, 9 loads); tie_net_e (2 drivers, 1 loads))" $(BUILD_DIR)/test_ties.txt && \
		grep -q "FAIL every tie net but the spare cells' 0 spans at most $(TIE_SPAN) um (tie_net_b (" $(BUILD_DIR)/test_ties.txt && \
		grep -q "FAIL every tie net but the spare cells' 0 stays in one fence, macro channel or the open core (tie_net_c (core, fence fence_c); tie_net_d (channel m0, fence m0_pins))" $(BUILD_DIR)/test_ties.txt || \
		{ echo "test-floorplan-check: FAIL, a bad tie net was not named"; cat $(BUILD_DIR)/test_ties.txt; exit 1; }
	@echo "test-floorplan-check: PASS, the bad tie nets refused"

test-layout-checks:
	@echo "test-layout-checks: a clock net off the rule, a clock jog past its pin, a clock gate on a leaf net, a skewed macro group and an overloaded rail must fail"
	@if $(PYTHON) flow/check_clock_routing.py --def tests/cases/layout_checks/clock_bad.def --tech-lef $(TECH_LEF) \
		--cell-lef $(SC_LEF) --clocks clk_core --report $(BUILD_DIR)/test_clock_routing.txt; \
		then echo "test-layout-checks: FAIL, the bad clock routing passed"; exit 1; fi
	@if $(PYTHON) flow/check_clock_routing.py --def tests/cases/layout_checks/clock_jog.def --tech-lef $(TECH_LEF) \
		--cell-lef $(SC_LEF) --clocks clk_core --report $(BUILD_DIR)/test_clock_jog.txt; \
		then echo "test-layout-checks: FAIL, the clock jog past the pin access passed"; exit 1; fi
	@if $(PYTHON) flow/check_clock_routing.py --def tests/cases/layout_checks/clock_gate_bad.def --tech-lef $(TECH_LEF) \
		--cell-lef $(SC_LEF) --clocks clk_core --report $(BUILD_DIR)/test_clock_gate.txt 2> $(BUILD_DIR)/test_clock_gate.log; \
		then echo "test-layout-checks: FAIL, the clock gate on a leaf net passed"; exit 1; fi
	@grep -q "clk_leaf: enters or leaves clock gate u_icg" $(BUILD_DIR)/test_clock_gate.log || \
		{ echo "test-layout-checks: FAIL, the clock gate on a leaf net was not named"; exit 1; }
	@if $(PYTHON) flow/check_clocks.py --def tests/cases/layout_checks/clock_bad.def --lef $(SC_LEF) \
		--insertion tests/cases/layout_checks/insertion_bad.txt --skew-groups tests/cases/layout_checks/skew_groups_bad.txt \
		--group-limit 0.2 --difference-limit 0.1 --report $(BUILD_DIR)/test_clocks.txt; \
		then echo "test-layout-checks: FAIL, the bad clock figures passed"; exit 1; fi
	@if $(PYTHON) flow/check_current_density.py --tech-lef $(TECH_LEF) --def tests/cases/layout_checks/grid_bad.def \
		--ir-dir tests/cases/layout_checks/ir --nets VDD --report $(BUILD_DIR)/test_current_density.txt; \
		then echo "test-layout-checks: FAIL, the overloaded rail passed"; exit 1; fi
	@if $(PYTHON) flow/check_current_density.py --tech-lef $(TECH_LEF) --def tests/cases/layout_checks/grid_bad.def \
		--ir-dir tests/cases/layout_checks/missing --nets VDD --report $(BUILD_DIR)/test_current_density.txt; \
		then echo "test-layout-checks: FAIL, a missing current file passed"; exit 1; fi
	@echo "test-layout-checks: PASS, all refused"

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD_DIR)/[0-9]_* $(BUILD_DIR)/*.key $(BUILD_DIR)/stages $(BUILD_DIR)/equiv* \
		$(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/synth $(BUILD_DIR)/synth_* $(BUILD_DIR)/synth.* $(BUILD_DIR)/hierarchy* \
		$(BUILD_DIR)/synchronizers.txt $(BUILD_DIR)/srch_placed.def $(BUILD_DIR)/test_eol $(EOL_DIR)

FORCE:

# Benches
include tb/bench.mk
include tb/long.mk
include tb/faults.mk
include tools/sim.mk

# Pictures
PICTURE_LEFS = $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))

picture-place: $(BUILD_DIR)/5_stitch.odb $(BUILD_DIR)/6_groute.odb
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/picture.py --def $(BUILD_DIR)/5_stitch.def $(PICTURE_LEFS) \
		--congestion $(BUILD_DIR)/reports/congestion.rpt --out $(BUILD_DIR)/reports/placement.png

picture-final: $(BUILD_DIR)/final/srch.gds
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) flow/picture.py --def $(FINAL_DEF) $(PICTURE_LEFS) --out $(BUILD_DIR)/reports/layout.png --width 600

picture-gates: $(BUILD_DIR)/final/srch.gds
	mkdir -p $(BUILD_DIR)/reports
	awk '$$1 == "-" && $$3 ~ /^sg13g2_s?lgcp_/ {gsub(/\\/, "", $$2); print $$2}' $(FINAL_DEF) > $(BUILD_DIR)/reports/clock_gates.txt
	$(PYTHON) flow/picture.py --def $(FINAL_DEF) $(PICTURE_LEFS) --mark $(BUILD_DIR)/reports/clock_gates.txt \
		--mark-grow 8 --out $(BUILD_DIR)/reports/layout_gates.png --width 600

picture-ties: $(BUILD_DIR)/final/srch.gds
	mkdir -p $(BUILD_DIR)/reports
	awk '$$1 == "-" && $$3 ~ /^sg13g2_tie/ {gsub(/\\/, "", $$2); print $$2}' $(FINAL_DEF) > $(BUILD_DIR)/reports/tie_cells.txt
	$(PYTHON) flow/picture.py --def $(FINAL_DEF) $(PICTURE_LEFS) --mark $(BUILD_DIR)/reports/tie_cells.txt \
		--mark-grow 3 --out $(BUILD_DIR)/reports/layout_ties.png --width 600

# Proofs that surviving mutants cannot be seen at the ports, each also run
# on broken copies that must be refused, and the proof that every holding
# bank's gate closes only while its registers hold, with its broken copy
prove-survivors:
	$(PYTHON) tests/formal/run.py
	$(PYTHON) tests/formal/run_report.py
	$(PYTHON) tests/formal/gate_hold.py
	$(PYTHON) tests/formal/gate_hold.py --broken

.PHONY: prove-survivors

# Continuous integration
# The bench, its mutants and coverage, the flow through global placement
# with its equivalence proof and floorplan check, the early sign-off on the
# placed design, the proofs of the surviving mutants, the long bench run
# and its mutant, the scan-shift and unknown-output simulations, and the
# checks seen failing on bad inputs.
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG)

ci:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci
	$(MAKE) prove-survivors bench-long test-bench-long test-bench-pause
	$(MAKE) ci-flow
	$(CI_SIGNOFF) --early $(BUILD_DIR)/srch_placed.def -j 8 --out build/signoff-early
	$(MAKE) sim-scan sim-xcheck
	$(MAKE) test-eol test-floorplan-check test-sim-scan test-layout-checks test-check-views

.PHONY: picture-place picture-final picture-gates picture-ties ci sram-power power-report slack-compare extra-drc buffer-classes area-report
include flow/handoff.mk
include flow/metal_eco.mk
