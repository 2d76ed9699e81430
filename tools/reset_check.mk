# Command lines of the four-state reset check in Poppy, included by the top Makefile

RESET_X_DIR ?= $(BUILD)/reset_x
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_BAD_DIR := $(RESET_X_DIR)/bad

# Cell and macro models come from sim.mk

# $(call reset_x_sim,NAME,DESIGN FILES,OPTIONS) simulates from an all-X start into NAME.log and NAME.rpt
reset_x_sim = poppy sim --top reset_x_tb --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 $(3) \
  $(2) $(addprefix -v ,$(SIM_MACROS) $(SIM_CELLS)) tb/reset_x_tb.sv +report=$(RESET_X_DIR)/$(1).rpt \
  > $(RESET_X_DIR)/$(1).log 2>&1

# The netlist runs without specify blocks, so the cells switch at zero delay
RESET_X_RTL_RUN = $(call reset_x_sim,rtl,$(RTL))
RESET_X_NETLIST_RUN = $(call reset_x_sim,netlist,$(RESET_X_NETLIST),-nospecify)
RESET_X_BAD_RUN = $(call reset_x_sim,bad,$(addprefix $(RESET_X_BAD_DIR)/,$(RTL)))
