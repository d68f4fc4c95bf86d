# Metal revision 1 on the release 1.1 layout

ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_DIR)/final
ECO_SIGNOFF_CONFIG := signoff/srch_eco1.toml
ECO_SIGNOFF := build/signoff/srch_eco1
ECO_START := $(BUILD_DIR)/6_final.odb
ECO_GATES := eco/rev1_gates.tcl

# Changed and held layers
# The change is wired on Metal2 and Metal3, with Via1 and Via2 into them.
# Metal1 is drawn only where the router reaches a cell pin. Every wire and
# via from Via3 up stays as routed in release 1.1, the clock trunks too.
ECO_LAYERS := Metal2-Metal3
ECO_HELD_LAYERS := Metal4 Metal5 TopMetal1 TopMetal2
ECO_HELD_CUTS := Via3 Via4 TopVia1 TopVia2
# Spares are taken within this Manhattan distance of the mean of what each
# gate connects to. The configuration unit has five clusters within 60 um
# of its centre, and the grid's clusters stand about 320 um apart.
ECO_SPARE_REACH := 400

ECO_SETTINGS = $(LAYOUT_SETTINGS) FLOW_OUT=$(ECO_LAYOUT) ECO_GATES=$(ECO_GATES) ECO_LAYERS=$(ECO_LAYERS) \
	ECO_HELD_LAYERS="$(ECO_HELD_LAYERS)" ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_HELD_NETS=$(ECO_LAYOUT)/held_nets.txt \
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)

.PHONY: eco-synth eco-layout eco-final eco-signoff eco-checks eco-compare eco-drc eco-reports eco-views eco-check-views \
	eco-picture eco-picture-change test-metal-eco

# Synthesis of the patched copy
# The same script and settings as release 1.1, in a folder of its own, give
# the netlist that equivalence compares the changed layout with.
eco-synth: eco-src
	$(MAKE) BUILD_DIR=$(ECO_DIR)/flow DESIGN_JSON=$(ECO_SRC)/design.json synth
	mkdir -p $(ECO_DIR)/synth
	cmp -s $(ECO_DIR)/flow/1_synth.v $(ECO_DIR)/synth/$(DESIGN_TOP).v || \
		cp $(ECO_DIR)/flow/1_synth.v $(ECO_DIR)/synth/$(DESIGN_TOP).v

# Nets that may not move
$(ECO_LAYOUT)/held_nets.txt: $(BUILD_DIR)/final/srch.gds flow/held_nets.py
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) flow/held_nets.py --def $(BUILD_DIR)/final/$(DESIGN_TOP).def \
		--layers $(ECO_HELD_CUTS) $(ECO_HELD_LAYERS) --out $@

# The change on the routed database
$(ECO_LAYOUT)/eco.key: $(ECO_LAYOUT)/held_nets.txt FORCE
	@$(STAMP) $@ --files flow/metal_eco.tcl $(ECO_GATES) $(ECO_HOOKS) flow/clock_report.tcl $(LAYOUT_COMMON) \
		$(ECO_START) $(ECO_LAYOUT)/held_nets.txt --values "$(ECO_SETTINGS)"

$(ECO_LAYOUT)/7_eco.odb: $(ECO_LAYOUT)/eco.key
	mkdir -p $(ECO_LAYOUT)/logs
	@echo "flow: metal_eco (log $(ECO_LAYOUT)/logs/7_eco.log)"
	@$(ECO_SETTINGS) FLOW_DB=$(ECO_START) $(call pnr_run,flow/metal_eco.tcl,$(ECO_LAYOUT)/logs/7_eco.log)

eco-layout: $(ECO_LAYOUT)/7_eco.odb

$(ECO_FINAL)/srch.gds: $(ECO_LAYOUT)/7_eco.odb flow/gds.py
	mkdir -p $(ECO_FINAL)
	cp $(ECO_LAYOUT)/7_eco.def $(ECO_FINAL)/$(DESIGN_TOP).def
	cp $(ECO_LAYOUT)/7_eco.v $(ECO_FINAL)/$(DESIGN_TOP).v
	$(PYTHON) flow/gds.py --def $(ECO_FINAL)/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
		$(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(MACRO_GDS) $(CELL_GDS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --out $@

eco-final: $(ECO_FINAL)/srch.gds

# Sign-off of the changed layout
# The grid and its pads are those of release 1.1, so the power sources of
# its layout stand for both.
eco-signoff: eco-synth $(ECO_FINAL)/srch.gds power-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks of the changed layout
# The chains are those of release 1.1, since no register moved or changed
# its scan connections.
eco-checks: $(ECO_FINAL)/srch.gds
	status=0; \
	$(MAKE) check-clock-routing check-clocks check-current-density FINAL_DEF=$(ECO_FINAL)/$(DESIGN_TOP).def \
		CHECK_REPORTS=$(ECO_LAYOUT)/reports CHECK_IR=$(ECO_SIGNOFF)/ir || status=1; \
	$(MAKE) sim-scan SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt \
		POPPY_DIR=$(ECO_DIR)/poppy || status=1; \
	$(MAKE) sim-xcheck XCHECK_DESIGN=$(ECO_SRC)/design.json POPPY_DIR=$(ECO_DIR)/poppy || status=1; \
	$(MAKE) test-metal-eco || status=1; \
	exit $$status

# Hand-off reports and views of the changed layout
ECO_HANDOFF = HANDOFF_DB=$(ECO_LAYOUT)/7_eco.odb HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
	REPORTS_DIR=$(ECO_DIR)/reports VIEWS_DIR=$(ECO_DIR)/views

eco-reports:
	$(MAKE) reports $(ECO_HANDOFF)

eco-views:
	$(MAKE) views $(ECO_HANDOFF)

eco-check-views:
	$(MAKE) check-views $(ECO_HANDOFF)

eco-picture: $(ECO_FINAL)/srch.gds
	mkdir -p $(ECO_LAYOUT)/reports
	$(PYTHON) flow/picture.py --def $(ECO_FINAL)/$(DESIGN_TOP).def $(PICTURE_LEFS) \
		--out $(ECO_LAYOUT)/reports/layout.png --width 600

# Checks seen failing on bad inputs
# A register name that the layout lacks, and a search distance that holds
# no spare, must each stop the change with its own message.
eco_bad_run = ( $(ECO_SETTINGS) FLOW_OUT=$(ECO_DIR)/$(1) FLOW_DB=$(ECO_START) $(2) \
	$(call pnr_run,flow/metal_eco.tcl,$(ECO_DIR)/$(1).log) ) > /dev/null

test-metal-eco: $(ECO_LAYOUT)/held_nets.txt
	@echo "test-metal-eco: a register that the layout lacks must stop the change"
	@if $(call eco_bad_run,test_register,ECO_GATES=eco/tests/bad_register.tcl); then \
		echo "test-metal-eco: FAIL, the missing register was accepted"; exit 1; fi
	@grep -m1 "matches 0 registers" $(ECO_DIR)/test_register.log
	@echo "test-metal-eco: a search distance of 2 um must find no spare"
	@if $(call eco_bad_run,test_reach,ECO_SPARE_REACH=2); then \
		echo "test-metal-eco: FAIL, a spare was found within 2 um"; exit 1; fi
	@grep -m1 "no free spare" $(ECO_DIR)/test_reach.log
	@echo "test-metal-eco: PASS, both refused"

# DRC alone on the changed layout, with the kit's extra rules
eco-drc: $(ECO_FINAL)/srch.gds
	signoff run $(ECO_SIGNOFF_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out $(ECO_DIR)/signoff_drc

# Endpoint slacks before and after the change, from the two sign-off runs
ECO_VIEWS := $(foreach mode,func shift,$(addprefix $(mode)/,$(CORNER_slow) $(CORNER_typical) $(CORNER_fast)))
eco-compare:
	mkdir -p $(ECO_LAYOUT)/reports
	$(PYTHON) flow/compare_slacks.py --before build/signoff/srch --after $(ECO_SIGNOFF) \
		$(addprefix --view ,$(ECO_VIEWS)) --out $(ECO_LAYOUT)/reports/slack_compare.txt > /dev/null
	@grep -A3 "^setup\|^hold\|moved by" $(ECO_LAYOUT)/reports/slack_compare.txt | grep -v "^--"

# The changed area, with the spares used outlined
eco-picture-change: $(ECO_FINAL)/srch.gds
	awk 'NR > 1 {print $$3}' $(ECO_LAYOUT)/reports/metal_eco_spares.txt > $(ECO_LAYOUT)/reports/spares_used.txt
	$(PYTHON) flow/picture.py --def $(ECO_FINAL)/$(DESIGN_TOP).def $(PICTURE_LEFS) --window 1530 0 1910 250 \
		--mark $(ECO_LAYOUT)/reports/spares_used.txt --out $(ECO_LAYOUT)/reports/change.png --width 760
