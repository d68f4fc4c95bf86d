# Metal-only change on the routed layout

# A change is a list of spare gates and the register pins that they drive
# (ECO_GATES, in the form of eco/tests/reach_gates.tcl). It is made on the
# routed database, signed off with a configuration of its own whose
# [frozen] section holds the layers below, and checked as the layout is.
ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_DIR)/final
ECO_START := $(BUILD_DIR)/6_final.odb
ECO_GATES ?=

# Changed and held layers
# The change is wired on Metal2 and Metal3, with Via1 and Via2 into them.
# Metal1 is drawn only where the router reaches a cell pin. Every wire and
# via from Via3 up stays as routed, the clock trunks too.
ECO_LAYERS := Metal2-Metal3
ECO_HELD_LAYERS := Metal4 Metal5 TopMetal1 TopMetal2
ECO_HELD_CUTS := Via3 Via4 TopVia1 TopVia2
# Spares are taken within this Manhattan distance of the mean of what each
# gate connects to. The grid's clusters stand about 320 um apart.
ECO_SPARE_REACH := 400

ECO_SETTINGS = $(LAYOUT_SETTINGS) FLOW_OUT=$(ECO_LAYOUT) ECO_GATES=$(ECO_GATES) ECO_LAYERS=$(ECO_LAYERS) \
	ECO_HELD_LAYERS="$(ECO_HELD_LAYERS)" ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_HELD_NETS=$(ECO_LAYOUT)/held_nets.txt \
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)

.PHONY: eco-layout eco-final eco-picture test-metal-eco

# Nets that may not move
$(ECO_LAYOUT)/held_nets.txt: $(BUILD_DIR)/final/srch.gds flow/held_nets.py
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) flow/held_nets.py --def $(BUILD_DIR)/final/$(DESIGN_TOP).def \
		--layers $(ECO_HELD_CUTS) $(ECO_HELD_LAYERS) --out $@

# The change on the routed database
$(ECO_LAYOUT)/eco.key: $(ECO_LAYOUT)/held_nets.txt FORCE
	@test -n "$(ECO_GATES)" || { echo "metal-eco: give the change as ECO_GATES=FILE"; exit 1; }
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
	@if $(call eco_bad_run,test_reach,ECO_GATES=eco/tests/reach_gates.tcl ECO_SPARE_REACH=2); then \
		echo "test-metal-eco: FAIL, a spare was found within 2 um"; exit 1; fi
	@grep -m1 "no free spare" $(ECO_DIR)/test_reach.log
	@echo "test-metal-eco: PASS, both refused"
