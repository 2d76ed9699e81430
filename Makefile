# Latina-LSU build

DESIGN := latina_lsu
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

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
include model/protocol/model.mk

.PHONY: synth floorplan place place-image check-floorplan check-floorplan-bad check-clock check-clock-bad
.PHONY: equivalence equivalence-synth equivalence-place
.PHONY: bench early signoff ci clean

synth: $(SYNTH_NETLIST)

equivalence-synth: $(EQUIVALENCE_DIR)/synth/pass

equivalence-place: $(EQUIVALENCE_DIR)/place/pass

equivalence: equivalence-synth equivalence-place

# Floorplan, pin, macro, Vt and scan targets held on the placed design
check-floorplan: $(BUILD)/place/done
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def --chains $(BUILD)/place/scan_chains.json \
	  --report $(BUILD)/place/check_floorplan.json
	python3 scripts/vt_mix.py $(BUILD)/place/$(DESIGN).def

# The same checks, each seen to fail on its bad case
check-floorplan-bad:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_turned_macro.def --floorplan > $(BUILD)/check_floorplan_bad.log
	grep -q 'dup_tag stands E, not R0 or MY' $(BUILD)/check_floorplan_bad.log
	grep -q 'ld_valid lies on the east edge, not the west' $(BUILD)/check_floorplan_bad.log
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > $(BUILD)/vt_mix_bad.log
	grep -q 'FAIL SLVT holds' $(BUILD)/vt_mix_bad.log

# Macro clock lead and macro input hold after the tree
check-clock: $(BUILD)/final/done
	python3 scripts/clock_report.py $(BUILD)/final/macro_clock.tsv $(BUILD)/final/macro_hold.tsv

check-clock-bad:
	mkdir -p $(BUILD)
	! python3 scripts/clock_report.py tests/cases/macro_clock_short_lead.tsv tests/cases/macro_hold_failing.tsv \
	  > $(BUILD)/check_clock_bad.log
	grep -q 'leads its registers by 22.0 ps at FF' $(BUILD)/check_clock_bad.log
	grep -q 'misses hold by 6.5 ps at FF' $(BUILD)/check_clock_bad.log

place-image: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def flow/latina_lsu/image.tcl
	LAYOUT_DIR=$(BUILD) LAYOUT_STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit flow/latina_lsu/image.tcl \
	  > $(BUILD)/place/image.log 2>&1

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/bench

early: $(BUILD)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# The whole sign-off: the layout to GDS with its ECO round and views, the project's own checks, then the command
signoff: final eco views check-floorplan check-clock
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

# Feed points of the power grid from the bump array, written into the sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD)/final/done
	python3 scripts/bump_sources.py $(BUILD)/final/$(DESIGN).def --config $(SIGNOFF_CONFIG)

# GDS of the final layout, streamed from its DEF with the kit's cell layouts; the fakerams ship no layout
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def scripts/merge_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@.new -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_CELLS)" -rd allow_empty='fakeram.*' -r scripts/merge_gds.py > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/final/gds.log; exit 1; }
	mv $@.new $@

# Pictures of each stage
LAYOUT_IMAGES := $(foreach stage,cts route final,$(BUILD)/$(stage)/$(DESIGN).png)
.PHONY: cts-image route-image final-image final-image-small
cts-image route-image final-image: %-image: $(BUILD)/%/$(DESIGN).png

$(LAYOUT_IMAGES): $(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/latina_lsu/image.tcl
	LAYOUT_DIR=$(BUILD) LAYOUT_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/latina_lsu/image.tcl \
	  > $(BUILD)/$*/image.log 2>&1

# Small picture of the final layout for the README, a palette copy of the full one
final-image-small: $(BUILD)/final/$(DESIGN)_small.png
$(BUILD)/final/$(DESIGN)_small.png: $(BUILD)/final/$(DESIGN).png
	convert $< -resize 800x -colors 64 PNG8:$@

# Continuous integration
# Every step runs, and the target fails at the end if any of them failed.
CI_STEPS := ci-lock ci-function place check-floorplan check-floorplan-bad equivalence-place early

ci:
	failed=""; passed=0; failures=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$failures failed"; \
	[ $$failures -eq 0 ]

.PHONY: ci-lock ci-function
ci-lock:
	signoff lock

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/ci/function

clean:
	rm -rf $(BUILD) build/ci build/signoff
