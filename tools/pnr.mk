# Place and route of latina_lsu with laypnr, included by the top Makefile
# Each stage runs in its own folder and publishes only the files whose content changed.

PNR_VERSION := $(shell laypnr --version)
PNR_THREADS ?= 8
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOORPLAN_FLOW := $(addprefix flow/latina_lsu/,setup.tcl query.tcl scan.tcl floorplan.tcl pdn.tcl)
PLACE_FLOW := $(addprefix flow/latina_lsu/,setup.tcl scan.tcl place.tcl)
LAYOUT_RESULTS := $(DESIGN).odb $(DESIGN).def $(DESIGN).v
pnr_run = LAYOUT_DIR=$(BUILD) LAYOUT_OUT=$(BUILD)/$(1)/run LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(SDC_DIR)/func.sdc \
	laypnr $(2) -threads $(PNR_THREADS) -exit flow/latina_lsu/$(1).tcl > $(BUILD)/$(1)/run/$(1).log 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/run/$(1).log | tail -20; exit 1; }

# The floorplan reads the constraints first, and stops on any that matches nothing or is dropped
PNR_STRICT := --no-guess

floorplan: $(BUILD)/floorplan/done
place: $(BUILD)/place/done

$(BUILD)/floorplan/done: $(LAYOUT_NETLIST) \
    $(call content_stamp,floorplan,$(FLOORPLAN_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/floorplan/run
	mkdir -p $(BUILD)/floorplan/run
	$(call pnr_run,floorplan,$(PNR_STRICT))
	grep -E '^(floorplan|scan):' $(BUILD)/floorplan/run/floorplan.log
	$(call publish,$(BUILD)/floorplan/run,$(LAYOUT_RESULTS) floorplan.log,$(BUILD)/floorplan)
	touch $@

$(BUILD)/place/done: $(BUILD)/floorplan/$(DESIGN).odb \
    $(call content_stamp,place,$(PLACE_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/place/run
	mkdir -p $(BUILD)/place/run
	$(call pnr_run,place)
	sed -n '/GRT-0053/,/GRT-0014/p' $(BUILD)/place/run/place.log > $(BUILD)/place/run/congestion.rpt
	cat $(BUILD)/place/run/summary.rpt
	$(call publish,$(BUILD)/place/run,$(LAYOUT_RESULTS) place.log scan_chains.json summary.rpt \
	  setup_paths.rpt setup_ends.rpt hold_paths.rpt electrical.rpt congestion.rpt scan_enable.tsv port_classes.rpt,$(BUILD)/place)
	touch $@

$(addprefix $(BUILD)/floorplan/,$(LAYOUT_RESULTS)): $(BUILD)/floorplan/done ;
$(addprefix $(BUILD)/place/,$(LAYOUT_RESULTS) scan_chains.json): $(BUILD)/place/done ;

# Clock tree, routing and the final layout
CTS_FLOW := $(addprefix flow/latina_lsu/,setup.tcl corners.tcl scan.tcl cts.tcl)
ROUTE_FLOW := $(addprefix flow/latina_lsu/,setup.tcl corners.tcl route.tcl)
FINAL_FLOW := $(addprefix flow/latina_lsu/,setup.tcl corners.tcl final.tcl)
STAGE_REPORTS := summary.rpt macro_clock.tsv macro_hold.tsv skew_slow.rpt skew_fast.rpt latency_slow.rpt \
	latency_fast.rpt setup_paths.rpt hold_paths.rpt electrical.rpt

cts: $(BUILD)/cts/done
route: $(BUILD)/route/done
final: $(BUILD)/final/done $(BUILD)/final/$(DESIGN).gds

$(BUILD)/cts/done: $(BUILD)/place/$(DESIGN).odb \
    $(call content_stamp,cts,$(CTS_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/cts/run
	mkdir -p $(BUILD)/cts/run
	$(call pnr_run,cts)
	cat $(BUILD)/cts/run/summary.rpt
	$(call publish,$(BUILD)/cts/run,$(LAYOUT_RESULTS) cts.log cts.rpt scan_chains.json $(STAGE_REPORTS),$(BUILD)/cts)
	touch $@

$(BUILD)/route/done: $(BUILD)/cts/$(DESIGN).odb \
    $(call content_stamp,route,$(ROUTE_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/route/run
	mkdir -p $(BUILD)/route/run
	$(call pnr_run,route)
	cat $(BUILD)/route/run/global_summary.rpt $(BUILD)/route/run/summary.rpt
	$(call publish,$(BUILD)/route/run,$(LAYOUT_RESULTS) route.log $(STAGE_REPORTS) global_summary.rpt \
	  global_macro_clock.tsv global_macro_hold.tsv $(DESIGN)_global.odb drc.rpt drc_check.rpt \
	  antenna.rpt,$(BUILD)/route)
	touch $@

$(BUILD)/final/done: $(BUILD)/route/$(DESIGN).odb \
    $(call content_stamp,final,$(FINAL_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/final/run
	mkdir -p $(BUILD)/final/run
	$(call pnr_run,final)
	cat $(BUILD)/final/run/summary.rpt
	$(call publish,$(BUILD)/final/run,$(LAYOUT_RESULTS) final.log $(STAGE_REPORTS),$(BUILD)/final)
	touch $@

$(addprefix $(BUILD)/cts/,$(LAYOUT_RESULTS) scan_chains.json): $(BUILD)/cts/done ;
$(addprefix $(BUILD)/route/,$(LAYOUT_RESULTS)): $(BUILD)/route/done ;
$(addprefix $(BUILD)/final/,$(LAYOUT_RESULTS)): $(BUILD)/final/done ;

# Timing repair on the routed database, one session a mode; each session starts from the last database
# written, and a mode with nothing to fix writes none
ECO_FLOW := $(addprefix flow/latina_lsu/,setup.tcl corners.tcl eco.tcl eco_reports.tcl)
ECO_MODES := func shift capture
.PHONY: eco views

eco: $(BUILD)/eco/done

$(BUILD)/eco/done: $(BUILD)/final/done \
    $(call content_stamp,eco,$(ECO_FLOW) $(CONSTRAINTS),$(PNR_VERSION) $(PNR_THREADS))
	rm -rf $(BUILD)/eco/run $(addprefix $(BUILD)/eco/,$(LAYOUT_RESULTS) $(STAGE_REPORTS))
	mkdir -p $(BUILD)/eco/run
	input=$(BUILD)/final/$(DESIGN).odb; \
	for mode in $(ECO_MODES); do \
	  mkdir -p $(BUILD)/eco/run/$$mode; \
	  LAYOUT_DIR=$(BUILD) LAYOUT_OUT=$(BUILD)/eco/run/$$mode LAYOUT_SDC=$(SDC_DIR)/$$mode.sdc ECO_INPUT=$$input \
	    laypnr -threads $(PNR_THREADS) -exit flow/latina_lsu/eco.tcl > $(BUILD)/eco/run/$$mode/eco.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(BUILD)/eco/run/$$mode/eco.log | tail -20; exit 1; }; \
	  grep '^eco:' $(BUILD)/eco/run/$$mode/eco.log; \
	  if [ -f $(BUILD)/eco/run/$$mode/$(DESIGN).odb ]; then input=$(BUILD)/eco/run/$$mode/$(DESIGN).odb; fi; \
	done; \
	if [ $$input = $(BUILD)/final/$(DESIGN).odb ]; then \
	  echo "eco: no mode had a violation, the final database stands"; \
	fi; \
	mkdir -p $(BUILD)/eco/run/reports; \
	LAYOUT_DIR=$(BUILD) LAYOUT_OUT=$(BUILD)/eco/run/reports LAYOUT_SDC=$(SDC_DIR)/func.sdc ECO_INPUT=$$input \
	  laypnr -threads $(PNR_THREADS) -exit flow/latina_lsu/eco_reports.tcl > $(BUILD)/eco/run/reports/reports.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD)/eco/run/reports/reports.log | tail -20; exit 1; }; \
	folder=$$(dirname $$input); \
	for file in $(LAYOUT_RESULTS); do cp $$folder/$$file $(BUILD)/eco/$$file; done; \
	for file in $(STAGE_REPORTS); do cp $(BUILD)/eco/run/reports/$$file $(BUILD)/eco/$$file; done
	touch $@

$(addprefix $(BUILD)/eco/,$(LAYOUT_RESULTS)): $(BUILD)/eco/done ;

# Hand-off views from the database after the ECO round: a Liberty model for each mode and corner in a session of
# its own, from constraints without the driving cells, and each corner's SPEF from its functional session; the
# context file of each mode for the models; the constraints of each mode; the abstract, netlist and pin order.
# Two sessions run at a time, on two threads each.
VIEWS_FLOW := $(addprefix flow/latina_lsu/,setup.tcl corners.tcl views.tcl)
VIEW_CORNERS := SS TT FF
VIEWS_DIR := $(BUILD)/views
VIEW_THREADS := 2
VIEW_SESSIONS := 2
CONTEXT_TEMPLATES := $(foreach mode,$(ECO_MODES),constraints/context/$(mode).sdc)
view_run = LAYOUT_DIR=$(BUILD) LAYOUT_OUT=$(VIEWS_DIR) VIEW_GRADE=$(GRADE_NAME) \
	laypnr -threads $(VIEW_THREADS) -exit flow/latina_lsu/views.tcl
view_session = mode=$$1; corner=$$2; log=$(VIEWS_DIR)/logs/$$mode$${corner:+_$$corner}.log; \
	if [ -n "$$corner" ]; then sdc=$(VIEWS_DIR)/$(SDC_DIR)/$$mode.sdc; else sdc=$(SDC_DIR)/$$mode.sdc; fi; \
	VIEW_CORNER=$$corner LAYOUT_SDC=$$sdc $(view_run) > $$log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $$log | tail -20; exit 1; }
view_sessions = xargs -P $(VIEW_SESSIONS) -L 1 bash -c '$(view_session)' views

views: $(VIEWS_DIR)/done

$(VIEWS_DIR)/done: $(BUILD)/eco/done \
    $(call content_stamp,views,$(VIEWS_FLOW) $(CONSTRAINTS) $(CONTEXT_TEMPLATES) scripts/check_models.py,$(PNR_VERSION) $(VIEW_THREADS) $(GRADE_NAME))
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/$(SDC_DIR)
	for file in $(CONSTRAINTS); do grep -v '^ *set_driving_cell' $$file > $(VIEWS_DIR)/$$file; done
	printf 'func %s\n' $(VIEW_CORNERS) | $(view_sessions)
	printf '%s\n' $(foreach mode,$(filter-out func,$(ECO_MODES)),$(foreach corner,$(VIEW_CORNERS),"$(mode) $(corner)")) \
	  $(ECO_MODES) | $(view_sessions)
	period=$$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(VIEWS_DIR)/$(DESIGN)_func.sdc); \
	test -n "$$period"; \
	for mode in $(ECO_MODES); do \
	  python3 scripts/check_models.py context constraints/context/$$mode.sdc --grade $(GRADE_NAME) --period "$$period" \
	    --models $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(GRADE_NAME)_$${mode}_$(corner).lib) \
	    --netlist $(VIEWS_DIR)/$(DESIGN).v -o $(VIEWS_DIR)/$(DESIGN)_$(GRADE_NAME)_$${mode}_context.sdc; \
	done
	grep -h '^views:' $(VIEWS_DIR)/logs/*.log
	touch $@

# Hold buffers of the clock tree and route stages by mode, corner, endpoint kind and cause: each stage is timed
# in every mode without its own hold buffers, with the parasitics that its repair saw, and against the margin
# that its repair kept
HOLD_DIR := $(BUILD)/hold_breakdown
CTS_HOLD_MARGIN := 5
ROUTE_HOLD_MARGIN := 10
hold_run = LAYOUT_DIR=$(BUILD) LAYOUT_SDC=$(SDC_DIR)/$(3).sdc HOLD_DB=$(2) HOLD_OUT=$(HOLD_DIR)/$(1)/$(3) $(4) \
	laypnr -threads $(PNR_THREADS) -exit flow/latina_lsu/hold_breakdown.tcl > $(HOLD_DIR)/$(1)/$(3).log 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(HOLD_DIR)/$(1)/$(3).log | tail -20; exit 1; }
.PHONY: hold-breakdown

hold-breakdown: $(BUILD)/route/done
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)/cts $(HOLD_DIR)/route
	grep -oE '^ *- hold[^ ]*' $(BUILD)/cts/$(DESIGN).def | sed 's/^ *- //' > $(HOLD_DIR)/cts_buffers.txt
	for mode in $(ECO_MODES); do \
	  $(call hold_run,cts,$(BUILD)/cts/$(DESIGN).odb,$$mode,HOLD_PARASITICS=placement); \
	  $(call hold_run,route,$(BUILD)/route/$(DESIGN)_global.odb,$$mode,HOLD_PARASITICS=global_routing HOLD_KEEP=$(HOLD_DIR)/cts_buffers.txt); \
	done
	python3 scripts/hold_breakdown.py buffers $(HOLD_DIR)/cts --margin $(CTS_HOLD_MARGIN) | tee $(HOLD_DIR)/cts.rpt
	python3 scripts/hold_breakdown.py buffers $(HOLD_DIR)/route --margin $(ROUTE_HOLD_MARGIN) | tee $(HOLD_DIR)/route.rpt
