# Hand-off to chip integration

# Routed layout and its sign-off outputs
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_FINAL ?= $(BUILD_DIR)/final
HANDOFF_SIGNOFF ?= build/signoff/srch
HANDOFF_DEF = $(HANDOFF_FINAL)/$(DESIGN_TOP).def
HANDOFF_NETLIST = $(HANDOFF_FINAL)/$(DESIGN_TOP).v
HANDOFF_GDS = $(HANDOFF_FINAL)/$(DESIGN_TOP).gds
POWER_SOURCES ?= signoff/srch.power.toml
SIGNOFF_LIMITS := signoff/srch.limits.toml
REPORTS_DIR ?= build/reports
VIEWS_DIR ?= build/views
HANDOFF_THREADS ?= 4

# Corners
# Each corner is known by the kit's name for it, which sign-off also gives
# its SPEF, and by its role, which picks the end-of-life derates.
corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(1)))
CORNER_slow = $(call corner_name,$(CELL_LIB_SLOW))
CORNER_typical = $(call corner_name,$(CELL_LIB_TYP))
CORNER_fast = $(call corner_name,$(CELL_LIB_FAST))
MACRO_LIBS_TYP = $(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_typ_1p20V_25C.lib))
LIBS_slow = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
LIBS_typical = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
LIBS_fast = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)
corner_spef = $(HANDOFF_SIGNOFF)/parasitics/$(CORNER_$(1)).spef

# One router session with one corner and one mode loaded
# $(1) corner, $(2) mode, $(3) script, $(4) log, $(5) further settings
timing_session = TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_DB=$(HANDOFF_DB) TIMING_SPEF=$(call corner_spef,$(1)) \
	TIMING_SDC=$(SDC_$(2)) TIMING_LIBS="$(LIBS_$(1))" DESIGN_TOP=$(DESIGN_TOP) $(5) $(call pnr_run,$(3),$(4))

.PHONY: reports views check-views test-check-views

# Reports
REPORT_WORK = $(REPORTS_DIR)/work
report_session = echo "reports: $(1) corner, $(2) mode (log $(REPORT_WORK)/$(1)_$(2).log)" && \
	$(call timing_session,$(1),$(2),flow/reports.tcl,$(REPORT_WORK)/$(1)_$(2).log,REPORT_WORK=$(REPORT_WORK)/$(1)_$(2) \
	REPORT_SIDES="$(3)" REPORT_PATHS=$(REPORTS_DIR)/timing_paths_$(1)_$(2).txt)

# The clock-routing and current-density checks exit 1 on a fault of the
# layout, which their reports state, and 2 on an input they cannot read.
reports: THREADS = $(HANDOFF_THREADS)
reports: $(EOL_DIR)/eol.json
	rm -rf $(REPORTS_DIR)
	mkdir -p $(REPORT_WORK)
	@$(call report_session,slow,func,max min)
	@$(call report_session,slow,shift,min)
	@$(call report_session,fast,func,min)
	@$(call report_session,fast,shift,min)
	$(PYTHON) flow/timing_report.py --design $(DESIGN_TOP) --work $(REPORT_WORK) \
		--session slow:func:max,min --session slow:shift:min --session fast:func:min --session fast:shift:min \
		--paths $(REPORTS_DIR)/timing_paths_CORNER_MODE.txt --out $(REPORTS_DIR)/timing_eol.txt
	$(PYTHON) flow/ir_report.py --design $(DESIGN_TOP) --ir-dir $(HANDOFF_SIGNOFF)/ir --sources $(POWER_SOURCES) \
		--limits $(SIGNOFF_LIMITS) --out $(REPORTS_DIR)/ir.txt
	$(PYTHON) flow/check_current_density.py --tech-lef $(TECH_LEF) --def $(HANDOFF_DEF) --ir-dir $(HANDOFF_SIGNOFF)/ir \
		--report $(REPORTS_DIR)/current_density.txt \
		|| { status=$$?; [ $$status -eq 1 ] && echo "reports: current density over a limit, stated in the report"; }
	$(PYTHON) flow/check_clock_routing.py --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF) --cell-lef $(SC_LEF) \
		--report $(REPORTS_DIR)/clock_routing.txt \
		|| { status=$$?; [ $$status -eq 1 ] && echo "reports: clock routing off the rule, stated in the report"; }
	@echo "reports: $(REPORTS_DIR)/timing_eol.txt, ir.txt, current_density.txt, clock_routing.txt"

# Views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_BLOCKED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
VIEW_SUPPLY_LAYER := TopMetal1
VIEW_CHECK_PORTS := smp_valid job_data[0] rpt_ready cfg_wdata[0] job_ready rpt_data[0] cfg_rdata[0] cfg_irq
VIEW_TOLERANCE := 0.02
view_session = echo "views: $(3) (log $(VIEWS_WORK)/$(1)_$(2)_$(4).log)" && \
	$(call timing_session,$(1),$(2),flow/views.tcl,$(VIEWS_WORK)/$(1)_$(2)_$(4).log,VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNER_NAME=$(CORNER_$(1)) $(5))
# The router's timing model leaves the derates off its clock-to-output arcs,
# so each is scaled to the derated arrival that the same session timed.
view_model = $(call view_session,$(1),func,timing model at the $(1) corner,model,VIEW_MODEL=1 TIMING_NO_DRIVERS=1 $(2)) && \
	$(PYTHON) flow/derate_model.py --model $(VIEWS_WORK)/$(DESIGN_TOP)_$(CORNER_$(1))_raw.lib --cell $(DESIGN_TOP) \
	--flat $(VIEWS_WORK)/$(CORNER_$(1)) --sdc $(VIEWS_WORK)/$(CORNER_$(1))/effective.sdc \
	--out $(VIEWS_DIR)/$(DESIGN_TOP)_$(CORNER_$(1)).lib

views: THREADS = $(HANDOFF_THREADS)
views: $(EOL_DIR)/eol.json
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	@$(call view_model,slow,VIEW_LEF=1 VIEW_BLOCKED_LAYERS="$(VIEW_BLOCKED_LAYERS)")
	@$(call view_model,typical)
	@$(call view_model,fast)
	@$(call view_session,slow,func,constraints of func mode and flat timing,sdc,VIEW_SDC=1 \
		VIEW_CHECK_PORTS="$(VIEW_CHECK_PORTS)")
	@$(call view_session,slow,shift,constraints of shift mode,sdc,VIEW_SDC=1)
	cp $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(VIEWS_DIR)/
	$(foreach corner,slow typical fast,cp $(call corner_spef,$(corner)) $(VIEWS_DIR)/$(DESIGN_TOP)_$(CORNER_$(corner)).spef;)
	$(check_views)

check_views = $(PYTHON) flow/check_views.py --top $(DESIGN_TOP) --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --def $(HANDOFF_DEF) \
	$(foreach corner,slow typical fast,--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN_TOP)_$(CORNER_$(corner)).lib) \
	--netlist $(VIEWS_DIR)/$(DESIGN_TOP).v --sdc $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc --sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc \
	--flat $(VIEWS_WORK) --blocked $(VIEW_BLOCKED_LAYERS) --supply-layer $(VIEW_SUPPLY_LAYER) --tolerance $(VIEW_TOLERANCE)

check-views:
	$(check_views)

# A LEF without the port rpt_valid, beside views that agree, must fail
VIEWS_BAD := tests/cases/views_bad
test-check-views:
	@echo "test-check-views: a LEF without rpt_valid must fail the views check"
	@mkdir -p build; status=0; $(PYTHON) flow/check_views.py --top srch --lef $(VIEWS_BAD)/srch.lef --def $(VIEWS_BAD)/srch.def \
		--liberty slow=$(VIEWS_BAD)/srch_slow.lib --netlist $(VIEWS_BAD)/srch.v --sdc $(VIEWS_BAD)/srch_func.sdc \
		--flat $(VIEWS_BAD)/flat --blocked $(VIEW_BLOCKED_LAYERS) --supply-layer $(VIEW_SUPPLY_LAYER) \
		--tolerance $(VIEW_TOLERANCE) > build/test_check_views.log 2>&1 || status=$$?; \
		cat build/test_check_views.log; \
		if [ $$status -ne 1 ] || ! grep -q "no port rpt_valid" build/test_check_views.log; then \
			echo "test-check-views: FAIL, exit $$status without the missing port"; exit 1; fi
	@echo "test-check-views: PASS, refused"
