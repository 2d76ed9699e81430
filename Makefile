# Latina-LSU build

# Speed grade: GRADE=1ghz builds the 1 GHz grade in its own folder, and no GRADE the 800 MHz grade
GRADE ?=
DESIGN := latina_lsu
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD := build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LIMITS := signoff/$(LEVEL).limits.toml
SDC_DIR := constraints$(if $(GRADE),/$(GRADE))

# The grade's name in the hand-off files and libraries; the cell stays latina_lsu in both grades
GRADE_NAME := $(if $(GRADE),$(GRADE),800mhz)

# Targets that differ by grade: the 1 GHz grade's cells are held to 10% over release 1.0's placed
# standard-cell area (8,827.9 um2) in the same outline, and each grade's scan_en tree to its insertion target
ifeq ($(GRADE),1ghz)
FLOORPLAN_BUDGET := --utilization-most 0.56 --reference-cells 8827.9 --cell-growth 0.10
SCAN_ENABLE_TARGET := 420
else ifeq ($(GRADE),)
FLOORPLAN_BUDGET :=
SCAN_ENABLE_TARGET := 545
else
$(error GRADE is 1ghz or left out, not $(GRADE))
endif

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(SDC_DIR)/*.sdc))

# Content stamps
# $(call content_stamp,NAME,FILES,WORDS) names build/latina_lsu/stamps/NAME.sha256, which holds the SHA-256 of
# the files and words and is rewritten only when that changes. A stage that depends on it is redone when the
# content of its inputs changes, whatever their dates.
STAMP_DIR := $(BUILD)/stamps
content_stamp = $(shell \
  mkdir -p $(STAMP_DIR); \
  { sha256sum $(2) || true; echo "$(3)"; } 2>&1 | sha256sum > $(STAMP_DIR)/$(1).new; \
  cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha256 \
    && rm $(STAMP_DIR)/$(1).new \
    || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha256; \
  echo $(STAMP_DIR)/$(1).sha256)

# $(call publish,FROM,FILES,TO) copies each file whose content differs, so that unchanged results keep their dates
publish = for file in $(2); do cmp -s $(1)/$$file $(3)/$$file || cp $(1)/$$file $(3)/$$file; done

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include tools/reset_check.mk
include model/protocol/model.mk
include delivery.mk
include models.mk

.PHONY: synth floorplan place place-image check-floorplan check-floorplan-bad check-clock check-clock-bad
.PHONY: equivalence equivalence-synth equivalence-place
.PHONY: bench early signoff ci clean hold-buffers
.PHONY: reset-x-check reset-x-check-bad
.PHONY: scan-shift scan-shift-bad

synth: $(SYNTH_NETLIST)

equivalence-synth: $(EQUIVALENCE_DIR)/synth/pass

equivalence-place: $(EQUIVALENCE_DIR)/place/pass

equivalence: equivalence-synth equivalence-place

# Floorplan, pin, macro, Vt and scan targets held on the placed design
check-floorplan: $(BUILD)/place/done
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def --chains $(BUILD)/place/scan_chains.json \
	  --report $(BUILD)/place/check_floorplan.json $(FLOORPLAN_BUDGET)
	python3 scripts/vt_mix.py $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_scan_enable.py $(BUILD)/place/scan_enable.tsv --target $(SCAN_ENABLE_TARGET)

# The same checks, each seen to fail on its bad case: a turned macro and a pin on the wrong edge, an SLVT-heavy
# netlist, the placed design against a budget it cannot meet, and a scan enable pin made late
check-floorplan-bad: $(BUILD)/place/done
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_turned_macro.def --floorplan > $(BUILD)/check_floorplan_bad.log
	grep -q 'dup_tag stands E, not R0 or MY' $(BUILD)/check_floorplan_bad.log
	grep -q 'ld_valid lies on the east edge, not the west' $(BUILD)/check_floorplan_bad.log
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > $(BUILD)/vt_mix_bad.log
	grep -q 'FAIL SLVT holds' $(BUILD)/vt_mix_bad.log
	! python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def --utilization-most 0.50 --reference-cells 7000 \
	  --cell-growth 0.10 > $(BUILD)/check_floorplan_budget_bad.log
	grep -q 'budget at most 50.0%' $(BUILD)/check_floorplan_budget_bad.log
	grep -qE 'cell area: .* over the reference 7000.0 um2, budget 10%' $(BUILD)/check_floorplan_budget_bad.log
	sed -f tests/cases/scan_enable_late_pin.sed $(BUILD)/place/scan_enable.tsv > $(BUILD)/scan_enable_bad.tsv
	! python3 scripts/check_scan_enable.py $(BUILD)/scan_enable_bad.tsv --target $(SCAN_ENABLE_TARGET) \
	  > $(BUILD)/scan_enable_bad.log
	grep -q '1 of them past the $(SCAN_ENABLE_TARGET) ps target, the latest .* at 600.0 ps' $(BUILD)/scan_enable_bad.log

# Vt mix of the layout after the ECO round
.PHONY: check-vt-final
check-vt-final: $(BUILD)/eco/done
	python3 scripts/vt_mix.py $(BUILD)/eco/$(DESIGN).def

# Macro clock lead and macro input hold after the tree
check-clock: $(BUILD)/eco/done
	python3 scripts/clock_report.py $(BUILD)/eco/macro_clock.tsv $(BUILD)/eco/macro_hold.tsv

check-clock-bad:
	mkdir -p $(BUILD)
	! python3 scripts/clock_report.py tests/cases/macro_clock_short_lead.tsv tests/cases/macro_hold_failing.tsv \
	  > $(BUILD)/check_clock_bad.log
	grep -q 'leads its registers by 22.0 ps at FF' $(BUILD)/check_clock_bad.log
	grep -q 'misses hold by 6.5 ps at FF' $(BUILD)/check_clock_bad.log

# Four-state reset check: no valid or ready output unknown after both resets, on the RTL and on the netlist
reset-x-check: $(SIM_CELLS) $(RESET_X_NETLIST)
	mkdir -p $(RESET_X_DIR)
	rm -f $(RESET_X_DIR)/rtl.* $(RESET_X_DIR)/netlist.*
	status=0; \
	$(RESET_X_RTL_RUN) || status=1; \
	$(RESET_X_NETLIST_RUN) || status=1; \
	for run in rtl netlist; do \
	  echo "$$run:"; \
	  cat $(RESET_X_DIR)/$$run.rpt || status=1; \
	  grep -q 'RESET X CHECK PASS' $(RESET_X_DIR)/$$run.rpt || { status=1; grep -m 20 -i error $(RESET_X_DIR)/$$run.log; }; \
	done; \
	exit $$status

# The same check on a copy of the RTL whose cfg_bvalid register has lost its reset
reset-x-check-bad: $(SIM_CELLS)
	rm -rf $(RESET_X_BAD_DIR) $(RESET_X_DIR)/bad.*
	mkdir -p $(RESET_X_BAD_DIR)
	cp -r rtl $(RESET_X_BAD_DIR)
	patch -s -p1 -d $(RESET_X_BAD_DIR) < tests/cases/reset_x_bvalid_no_reset.patch
	! $(RESET_X_BAD_RUN)
	grep -q 'cfg_bvalid is unknown' $(RESET_X_DIR)/bad.log
	grep -q 'RESET X CHECK FAIL' $(RESET_X_DIR)/bad.rpt

# Scan shift through all 16 chains of the stitched netlist, each held to its depth and polarity in the chain record
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_CELLS)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/netlist.*
	$(SCAN_STRIP)
	python3 scripts/scan_chain_expect.py $(SCAN_CHAINS) -o $(SCAN_DIR)/netlist.hex
	status=0; \
	$(call scan_shift_sim,netlist) || status=1; \
	cat $(SCAN_DIR)/netlist.rpt || status=1; \
	grep -q 'SCAN SHIFT PASS' $(SCAN_DIR)/netlist.rpt || { status=1; grep -m 20 -iE 'error|fatal' $(SCAN_DIR)/netlist.log; }; \
	exit $$status

# The same check against a record that has lost the last flop of chain 5, and a record at odds with itself
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_CELLS)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/bad.* $(SCAN_DIR)/bad_length.*
	$(SCAN_STRIP)
	jq -f tests/cases/scan_chain_dropped_flop.jq $(SCAN_CHAINS) > $(SCAN_DIR)/bad.json
	python3 scripts/scan_chain_expect.py $(SCAN_DIR)/bad.json -o $(SCAN_DIR)/bad.hex
	! $(call scan_shift_sim,bad)
	grep -qE 'chain 5: expected [0-9]+ shifts [a-z]+, seen [0-9]+ shifts' $(SCAN_DIR)/bad.log
	grep -q 'SCAN SHIFT FAIL: 15 of 16 chains pass' $(SCAN_DIR)/bad.rpt
	jq -f tests/cases/scan_chain_wrong_length.jq $(SCAN_CHAINS) > $(SCAN_DIR)/bad_length.json
	! python3 scripts/scan_chain_expect.py $(SCAN_DIR)/bad_length.json -o $(SCAN_DIR)/bad_length.hex \
	  2> $(SCAN_DIR)/bad_length.log
	grep -qE 'chain 3 lists [0-9]+ flops but gives length' $(SCAN_DIR)/bad_length.log

place-image: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def flow/latina_lsu/image.tcl
	LAYOUT_DIR=$(BUILD) LAYOUT_STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit flow/latina_lsu/image.tcl \
	  > $(BUILD)/place/image.log 2>&1

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/bench

early: $(BUILD)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# Hold buffers of the layout after the ECO round by cause, and by the stage that added them
ASAP7_LEF := $(PLATFORM_DIR)/lef
hold-buffers: $(BUILD)/eco/done
	python3 scripts/hold_buffers.py $(BUILD)/eco/$(DESIGN).def --stage cts=$(BUILD)/cts/$(DESIGN).def \
	  --stage route=$(BUILD)/route/$(DESIGN).def --label eco --lef '$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' \
	  --lef $(ASAP7_LEF)/fakeram_256x128.lef --lef $(ASAP7_LEF)/fakeram7_64x256.lef | tee $(BUILD)/eco/hold_buffers.rpt

# The whole sign-off: the layout to GDS with its ECO round and views, the project's own checks, the command, and
# the IR maps of both workloads, which are drawn whatever the command's verdict. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final eco views check-floorplan check-clock check-vt-final scan-shift reset-x-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=$$?; \
	$(MAKE) --no-print-directory signoff-sustained ir-maps || status=1; \
	exit $$status

# Feed points of the power grid from the bump array, written into the sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD)/final/done
	python3 scripts/bump_sources.py $(BUILD)/final/$(DESIGN).def --config $(SIGNOFF_CONFIG)

# IR-drop maps of the power virus and of the sustained workload
.PHONY: signoff-sustained ir-maps ir-maps-bad
IR_DEF ?= $(BUILD)/eco/$(DESIGN).def
IR_VIRUS_RUN ?= $(BUILD)/signoff/full
IR_SUSTAINED_RUN ?= $(BUILD)/signoff/sustained
SUSTAINED_DIR := $(BUILD)/sustained
SUSTAINED_CONFIG := $(SUSTAINED_DIR)/$(LEVEL)_sustained.toml
SUSTAINED_FROM ?= "sustained_start_ns"
SUSTAINED_TO ?= "sustained_end_ns"

# The locked limits fix the power window on the power virus, and an included file can't be overridden. So the
# sustained run reads a copy of the limits in which only the workload and its window differ.
$(SUSTAINED_CONFIG): $(LIMITS) $(SIGNOFF_CONFIG)
	mkdir -p $(SUSTAINED_DIR)
	sed -e 's/^workload = .*/workload = "+test=workload"/' -e 's/^from_ns = .*/from_ns = $(SUSTAINED_FROM)/' \
	  -e 's/^to_ns = .*/to_ns = $(SUSTAINED_TO)/' $< > $(SUSTAINED_DIR)/$(LEVEL).limits.toml
	test "$$(diff $< $(SUSTAINED_DIR)/$(LEVEL).limits.toml | grep -c '^>')" -eq 3
	sed 's|^include = "$<"|include = "$(SUSTAINED_DIR)/$(LEVEL).limits.toml"|' $(SIGNOFF_CONFIG) > $@
	grep -q '^include = "$(SUSTAINED_DIR)/' $@
	signoff validate $@

signoff-sustained: $(SUSTAINED_CONFIG) $(BUILD)/eco/done
	signoff run $(SUSTAINED_CONFIG) --only power,ir -j 4 --out $(IR_SUSTAINED_RUN)

ir-maps:
	python3 scripts/ir_map.py $(IR_VIRUS_RUN) --def $(IR_DEF) --workload "Power virus" --out $(BUILD)/ir_maps
	python3 scripts/ir_map.py $(IR_SUSTAINED_RUN) --def $(IR_DEF) --workload "Sustained workload" --out $(BUILD)/ir_maps

ir-maps-bad:
	mkdir -p $(BUILD)
	! python3 scripts/ir_map.py tests/cases/ir_truncated --def tests/cases/floorplan_turned_macro.def --workload truncated \
	  --out $(BUILD)/ir_maps_bad > $(BUILD)/ir_maps_bad.log
	grep -q 'VDD.voltage.csv is cut off in its last line' $(BUILD)/ir_maps_bad.log
	! python3 scripts/ir_map.py tests/cases/ir_truncated --def tests/cases/floorplan_turned_macro.def --workload truncated \
	  --out $(BUILD)/ir_maps_bad --nets VSS > $(BUILD)/ir_maps_bad.log
	grep -q 'VSS.voltage.csv is missing' $(BUILD)/ir_maps_bad.log

# GDS of the final layout and of the layout after the ECO round, streamed from the DEF with the kit's cell layouts;
# the fakerams ship no layout
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

eco: $(BUILD)/eco/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds $(BUILD)/eco/$(DESIGN).gds: $(BUILD)/%/$(DESIGN).gds: $(BUILD)/%/$(DESIGN).def scripts/merge_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@.new -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_CELLS)" -rd allow_empty='fakeram.*' -r scripts/merge_gds.py > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/gds.log; exit 1; }
	mv $@.new $@

# Pictures of each stage
LAYOUT_IMAGES := $(foreach stage,cts route final eco,$(BUILD)/$(stage)/$(DESIGN).png)
.PHONY: cts-image route-image final-image eco-image eco-image-small
cts-image route-image final-image eco-image: %-image: $(BUILD)/%/$(DESIGN).png

$(LAYOUT_IMAGES): $(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/latina_lsu/image.tcl
	LAYOUT_DIR=$(BUILD) LAYOUT_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/latina_lsu/image.tcl \
	  > $(BUILD)/$*/image.log 2>&1

# Small picture of the layout after the ECO round for the README and the run records, a palette copy of the full one
eco-image-small: $(BUILD)/eco/$(DESIGN)_small.png
$(BUILD)/eco/$(DESIGN)_small.png: $(BUILD)/eco/$(DESIGN).png
	convert $< -resize 800x -colors 64 PNG8:$@

# Continuous integration
# Three lanes side by side: the 800 MHz grade's function checks, its layout steps, and the 1 GHz grade's steps,
# each grade in its own build folder (the function checks write only under build/ci). Every step runs, and the
# target fails at the end if any of them failed.
CI_FUNCTION_STEPS := ci-lock ci-function
CI_STEPS := reset-x-check reset-x-check-bad place check-floorplan check-floorplan-bad ci-scan-shift \
  equivalence-place early
CI_GRADE_STEPS := ci-bench place check-floorplan equivalence-place early
CI_LANE_STEPS ?= $(CI_STEPS)

ci:
	mkdir -p build/ci
	$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_FUNCTION_STEPS)" > build/ci/latina_lsu_function.log 2>&1 & \
	function=$$!; \
	$(MAKE) --no-print-directory ci-lane GRADE=1ghz CI_LANE_STEPS="$(CI_GRADE_STEPS)" > build/ci/latina_lsu_1ghz.log 2>&1 & \
	grade=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-lane || status=1; \
	wait $$function || status=1; \
	wait $$grade || status=1; \
	echo "=== 800 MHz grade, function checks"; \
	cat build/ci/latina_lsu_function.log; \
	echo "=== 1 GHz grade"; \
	cat build/ci/latina_lsu_1ghz.log; \
	exit $$status

.PHONY: ci-lane
ci-lane:
	failed=""; passed=0; failures=0; \
	for step in $(CI_LANE_STEPS); do \
	  echo "=== $(LEVEL): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CI of $(LEVEL) failed:$$failed"; fi; \
	echo "ci $(LEVEL): $$passed passed, $$failures failed"; \
	[ $$failures -eq 0 ]

.PHONY: ci-lock ci-function ci-bench
ci-lock:
	signoff lock

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/ci/$(LEVEL)/function

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/ci/$(LEVEL)/bench

# Scan shift on the placed netlist, which already holds the chains as stitched by place, and its bad cases
.PHONY: ci-scan-shift
ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_NETLIST=$(BUILD)/place/$(DESIGN).v \
	  SCAN_CHAINS=$(BUILD)/place/scan_chains.json

clean:
	rm -rf $(BUILD) build/ci build/signoff
