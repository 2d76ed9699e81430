# Command lines of gatesyn (synthesis) and eqcheck (equivalence), included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff

GATESYN_VERSION := $(shell gatesyn --version)
EQCHECK_VERSION := $(shell eqcheck --version)

# Slow-corner libraries, all three Vt flavours, with the macro views last because the first file sets the units
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBERTY := \
  $(foreach vt,$(SYNTH_VTS), \
    $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIBERTY_DIR)/fakeram_256x128.lib \
  $(LIBERTY_DIR)/fakeram7_64x256.lib
SYNTH_LEF := \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SYNTH_RC := $(PLATFORM_DIR)/setRC.tcl

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_REPORTS := results.rpt cells.rpt area.rpt vt_mix.rpt worst_paths.rpt estimate.rpt design_rules.rpt
SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_LIBERTY) $(SYNTH_LEF) $(SYNTH_RC)

$(SYNTH_DIR)/done: $(call content_stamp,synth,$(SYNTH_INPUTS),$(GATESYN_VERSION))
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	@echo "gatesyn tools/synth.tcl > $(SYNTH_DIR)/run/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR)/run \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	SYNTH_LEF="$(SYNTH_LEF)" \
	SYNTH_RC=$(SYNTH_RC) \
	SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=$(SDC_DIR)/func.sdc \
	SYNTH_SDC_DIRS="$(SIGNOFF_SDC_DIR) $(CURDIR)/constraints" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/run/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/run/synth.log | tail -40; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/run/synth.log || true
	@! grep -E 'FLOW-040.*no path is timed|SDC-002.*couldn.t read' $(SYNTH_DIR)/run/synth.log
	@cat $(SYNTH_DIR)/run/vt_mix.rpt
	@$(call publish,$(SYNTH_DIR)/run,$(DESIGN).v synth.log $(SYNTH_REPORTS),$(SYNTH_DIR))
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	rm -rf $(SYNTH_DIR)/run
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

# Equivalence
# eqcheck refuses inputs behind a symbolic link or in its own folder, so each job runs in the resolved build
# folder with its inputs in in/.
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py --folder $$(realpath $(@D)) --top $(DESIGN) \
  --liberty $(SYNTH_LIBERTY) --clock clk scan_clk --wall 900
EQUIVALENCE_RUN = cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }

# The synthesized netlist against the RTL, guided by the synthesis stages
$(EQUIVALENCE_DIR)/synth/pass: $(SYNTH_NETLIST) \
    $(call content_stamp,equivalence-synth,$(RTL) $(SYNTH_LIBERTY) tools/eqcheck_job.py,$(GATESYN_VERSION) $(EQCHECK_VERSION))
	rm -rf $(@D)
	mkdir -p $(@D)/in
	@echo "gatesyn ref > $(@D)/ref.log"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBERTY)) --findings $(@D)/in/ref.findings \
	  -o $(@D)/in/ref.v $(RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@$(EQUIVALENCE_JOB) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages
	@echo "eqcheck --config $(@D)/job.yaml"
	@$(EQUIVALENCE_RUN)
	@tail -1 $(@D)/eqcheck.out | sed 's/.*Verdict/Verdict/'
	touch $@

# The placed netlist against the synthesized one, register by register, which with the job above proves it
# against the RTL. It carries the scan chains and the well taps, so it is compared in functional mode: scan_en
# and test_mode held at 0, scan_out taken off both netlists, the taps left out and the lockup latches, which then
# feed only scan inputs, bridged by buffers.
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v

$(EQUIVALENCE_DIR)/place/pass: $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/synth/pass \
    $(call content_stamp,equivalence-place,$(SYNTH_LIBERTY) tools/eqcheck_job.py,$(EQCHECK_VERSION))
	rm -rf $(@D)
	mkdir -p $(@D)
	@$(EQUIVALENCE_JOB) --netlist $(PLACED_NETLIST) --golden-netlist $(SYNTH_NETLIST) \
	  --constant scan_en=0 test_mode=0 --remove-port scan_out --ignore-cell TAPCELL_ASAP7_75t_R \
	  --lockup DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
	@echo "eqcheck --config $(@D)/job.yaml"
	@$(EQUIVALENCE_RUN)
	@tail -1 $(@D)/eqcheck.out | sed 's/.*Verdict/Verdict/'
	touch $@
