# Hand-off folder of latina_lsu, included by the top Makefile

RUN ?=
DELIVERY_DIR ?= $(BUILD)/delivery
DELIVERY_BAD_DIR = $(BUILD)/delivery_bad
DELIVERY_VIEWS = $(DESIGN).lef $(DESIGN).v $(DESIGN)_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(ECO_MODES),$(DESIGN)_$(mode).sdc)
DELIVERY_MAPS = $(foreach workload,power_virus sustained_workload,$(workload)_VDD.png $(workload)_VSS.png)
SCAN_RECORD = $(BUILD)/cts/scan_chains.json
DELIVERY_COMMIT = $(shell git rev-parse HEAD)$(shell git status --porcelain | grep -q . && echo -dirty)

.PHONY: delivery delivery-run-named check-delivery check-delivery-bad delivery-boundary

# Views and GDS of the layout after the ECO round, the scan chain order traced in the netlist, and the IR maps
# of both workloads
# The maps are drawn from the sign-off runs that are already there (make signoff), so the manifest step
# stops unless both runs read the very layout that is handed off.
delivery: delivery-run-named views eco
	$(MAKE) --no-print-directory ir-maps
	rm -rf $(DELIVERY_DIR) $(DELIVERY_DIR)_check
	mkdir -p $(DELIVERY_DIR)/ir_maps
	cp $(addprefix $(VIEWS_DIR)/,$(DELIVERY_VIEWS)) $(BUILD)/eco/$(DESIGN).gds $(DELIVERY_DIR)
	cp $(addprefix $(BUILD)/ir_maps/,$(DELIVERY_MAPS)) $(DELIVERY_DIR)/ir_maps
	python3 scripts/scan_def.py $(DELIVERY_DIR)/$(DESIGN).v --chains $(SCAN_RECORD) -o $(DELIVERY_DIR)/$(DESIGN)_scan.def
	python3 scripts/check_delivery.py manifest $(DELIVERY_DIR) --run $(RUN) --commit $(DELIVERY_COMMIT) \
	  --def $(IR_DEF) --signoff $(IR_VIRUS_RUN) --signoff $(IR_SUSTAINED_RUN)
	python3 scripts/check_delivery.py check $(DELIVERY_DIR) --chains $(SCAN_RECORD)

# Checked before the views are built
delivery-run-named:
	test -n "$(RUN)" || { echo "delivery: name the run, as in make delivery RUN=08"; exit 1; }

# Every view read back by the tool that consumes it; DELIVERY_DIR=FOLDER checks another folder
check-delivery:
	python3 scripts/check_delivery.py check $(DELIVERY_DIR) --chains $(SCAN_RECORD)

# Port figures of the SS model, against the grade's own limits and power-virus sign-off run
delivery-boundary:
	python3 scripts/check_delivery.py boundary $(DELIVERY_DIR) --signoff $(IR_VIRUS_RUN) --limits $(LIMITS)

# The same check on a pin order that lists ld_valid twice and drops ld_ready, on functional
# constraints that name a port the netlist lacks, and on a chain order with two flops swapped and one dropped
check-delivery-bad:
	rm -rf $(DELIVERY_BAD_DIR)
	mkdir -p $(DELIVERY_BAD_DIR)
	sed -f tests/cases/delivery_pins_repeated.sed $(DELIVERY_DIR)/$(DESIGN)_pins.txt > $(DELIVERY_BAD_DIR)/$(DESIGN)_pins.txt
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) --only pins --work $(DELIVERY_BAD_DIR)/work \
	  --replace $(DESIGN)_pins.txt=$(DELIVERY_BAD_DIR)/$(DESIGN)_pins.txt > $(DELIVERY_BAD_DIR)/pins.log
	grep -q 'FAIL pins: ld_valid is listed 2 times' $(DELIVERY_BAD_DIR)/pins.log
	grep -q 'FAIL pins: ld_ready is missing from the pin order' $(DELIVERY_BAD_DIR)/pins.log
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) --only sdc --work $(DELIVERY_BAD_DIR)/work \
	  --replace $(DESIGN)_func.sdc=tests/cases/delivery_unknown_port.sdc > $(DELIVERY_BAD_DIR)/sdc.log
	grep -q "FAIL sdc/func: .*port 'ld_req_valid' not found" $(DELIVERY_BAD_DIR)/sdc.log
	sed -f tests/cases/delivery_scan_reordered.sed $(DELIVERY_DIR)/$(DESIGN)_scan.def > $(DELIVERY_BAD_DIR)/$(DESIGN)_scan.def
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) --only scan --chains $(SCAN_RECORD) \
	  --work $(DELIVERY_BAD_DIR)/work --replace $(DESIGN)_scan.def=$(DELIVERY_BAD_DIR)/$(DESIGN)_scan.def \
	  > $(DELIVERY_BAD_DIR)/scan.log
	grep -q "FAIL scan: chain 0 departs from the netlist's SI order at element 2" $(DELIVERY_BAD_DIR)/scan.log
	grep -q 'FAIL scan: chain 5 holds [0-9]* flops, the chain record [0-9]*' $(DELIVERY_BAD_DIR)/scan.log
	grep -q "FAIL scan: the DEF leaves out 1 of the netlist's scan flops" $(DELIVERY_BAD_DIR)/scan.log
