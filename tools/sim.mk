# Simulation command lines in Poppy, included by the top Makefile

# Cell models
# The kit ships models of its RVT cells only, with taps and fillers as empty modules. The LVT and SLVT cells have
# the same functions, so run-time copies under their names stand in for them.
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES := $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(SIM_CELL_DIR)/empty.v
SIM_CELL_COPIES := $(BUILD)/sim_cells
SIM_CELLS := $(SIM_CELL_FILES) \
  $(foreach flavour,L SL,$(patsubst $(SIM_CELL_DIR)/%.v,$(SIM_CELL_COPIES)/%_$(flavour).v,$(SIM_CELL_FILES)))
SIM_MACROS := $(wildcard model/macros/*.v)

$(SIM_CELL_COPIES)/%_L.v: $(SIM_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_CELL_COPIES)/%_SL.v: $(SIM_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Scan shift
SCAN_NETLIST ?= $(BUILD)/eco/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.json
SCAN_DIR := $(BUILD)/scan_shift

# Instances without pins (taps, fillers) carry no logic but take most of the build time of a routed netlist, so the
# run copy leaves them out
SCAN_RUN_NETLIST := $(SCAN_DIR)/$(DESIGN).v
SCAN_STRIP = grep -vE '^ *[A-Za-z0-9_]+ [A-Za-z0-9_]+ \(\);$$' $(SCAN_NETLIST) > $(SCAN_RUN_NETLIST)

# $(call scan_shift_sim,NAME) shifts NAME.hex's expectations through the run copy into NAME.rpt and NAME.log.
# The cells run without specify blocks, so they switch at zero delay.
scan_shift_sim = poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1 \
  $(SCAN_RUN_NETLIST) $(addprefix -v ,$(SIM_MACROS) $(SIM_CELLS)) tb/scan_shift_tb.sv \
  +expect=$(SCAN_DIR)/$(1).hex +report=$(SCAN_DIR)/$(1).rpt > $(SCAN_DIR)/$(1).log 2>&1
