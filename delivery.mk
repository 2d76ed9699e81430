# Hand-off folder of latina_lsu, included by the top Makefile

RUN ?=
DELIVERY_DIR ?= $(BUILD)/delivery
DELIVERY_BAD_DIR ?= $(DELIVERY_DIR)_bad
SCAN_RECORD = $(BUILD)/cts/scan_chains.json
DELIVERY_COMMIT = $(shell git rev-parse HEAD)$(shell git status --porcelain | grep -q . && echo -dirty)

# Hand-off names
# The abstract and the pin order are shared by both grades and keep their names. Every other view carries the
# grade, while the cell and module stay latina_lsu. Each pair is a view's name in the views folder and in the
# hand-off folder; the models and their context files are written under their hand-off names.
GRADE_VIEW = $(DESIGN)_$(GRADE_NAME)
DELIVERY_RENAMED = $(DESIGN).lef:$(DESIGN).lef $(DESIGN)_pins.txt:$(DESIGN)_pins.txt $(DESIGN).v:$(GRADE_VIEW).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef:$(GRADE_VIEW)_$(corner).spef) \
  $(foreach mode,$(ECO_MODES),$(DESIGN)_$(mode).sdc:$(GRADE_VIEW)_$(mode).sdc)
DELIVERY_MODELS = $(foreach mode,$(ECO_MODES),$(GRADE_VIEW)_$(mode)_context.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(GRADE_VIEW)_$(mode)_$(corner).lib))
DELIVERY_MAPS = $(foreach workload,power_virus sustained_workload,$(workload)_VDD.png $(workload)_VSS.png)

# The grade as its own configuration gives it, and the other grade's folder, which must hold the same abstract
# and pin order where it is there
DELIVERY_GRADE = --grade $(GRADE_NAME) --level $(LEVEL) --config $(SIGNOFF_CONFIG)
OTHER_GRADE_NAME := $(if $(GRADE),800mhz,1ghz)
OTHER_VIEW = $(DESIGN)_$(OTHER_GRADE_NAME)
OTHER_GRADE_FAULT = the grade $(OTHER_GRADE_NAME), not $(GRADE_NAME)
DELIVERY_OTHER_DIR ?= build/$(DESIGN)$(if $(GRADE),,_1ghz)/delivery

.PHONY: delivery delivery-folder delivery-run-named check-delivery check-delivery-bad delivery-boundary

# Views and GDS of the layout after the ECO round, the scan chain order traced in the netlist, and the IR maps
# of both workloads
# The maps are drawn from the sign-off runs that are already there (make signoff), so the manifest step
# stops unless both runs read the very layout that is handed off.
delivery: delivery-run-named views eco
	$(MAKE) --no-print-directory ir-maps
	$(MAKE) --no-print-directory delivery-folder

# The folder from the views, layout and maps that are already built
delivery-folder: delivery-run-named
	rm -rf $(DELIVERY_DIR) $(DELIVERY_DIR)_check
	mkdir -p $(DELIVERY_DIR)/ir_maps
	for pair in $(DELIVERY_RENAMED); do cp $(VIEWS_DIR)/$${pair%%:*} $(DELIVERY_DIR)/$${pair#*:}; done
	cp $(addprefix $(VIEWS_DIR)/,$(DELIVERY_MODELS)) $(DELIVERY_DIR)
	cp $(BUILD)/eco/$(DESIGN).gds $(DELIVERY_DIR)/$(GRADE_VIEW).gds
	for map in $(DELIVERY_MAPS); do cp $(BUILD)/ir_maps/$$map $(DELIVERY_DIR)/ir_maps/$(GRADE_VIEW)_$$map; done
	python3 scripts/scan_def.py $(DELIVERY_DIR)/$(GRADE_VIEW).v --chains $(SCAN_RECORD) \
	  -o $(DELIVERY_DIR)/$(GRADE_VIEW)_scan.def
	python3 scripts/check_delivery.py manifest $(DELIVERY_DIR) $(DELIVERY_GRADE) --run $(RUN) \
	  --commit $(DELIVERY_COMMIT) --def $(IR_DEF) --signoff $(IR_VIRUS_RUN) --signoff $(IR_SUSTAINED_RUN)
	python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --chains $(SCAN_RECORD) \
	  --other $(DELIVERY_OTHER_DIR)

# Checked before the views are built
delivery-run-named:
	test -n "$(RUN)" || { echo "delivery: name the run, as in make delivery RUN=08"; exit 1; }

# Every view read back by the tool that consumes it; DELIVERY_DIR=FOLDER checks another folder
check-delivery:
	python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --chains $(SCAN_RECORD) \
	  --other $(DELIVERY_OTHER_DIR)

# Port figures of the functional SS model read with its context file, against the grade's own limits, counted
# from the clock's arrival at the reference registers of the functional constraints
delivery-boundary:
	python3 scripts/check_delivery.py boundary $(DELIVERY_DIR) --grade $(GRADE_NAME) --limits $(LIMITS) \
	  --work $(DELIVERY_DIR)_boundary

# The same check on a pin order that lists ld_valid twice and drops ld_ready, on functional
# constraints that name a port the netlist lacks, on a chain order with two flops swapped and one dropped,
# on a functional SS model whose library names the other grade, on a functional context file without its
# library guard that names a port the block lacks, on a folder with that model named for the other grade and
# the netlist named for neither, on a manifest of the other grade, on the other grade's name given with this
# grade's configuration, and against another grade's folder whose pin order differs
check-delivery-bad:
	rm -rf $(DELIVERY_BAD_DIR)
	mkdir -p $(DELIVERY_BAD_DIR)
	sed -f tests/cases/delivery_pins_repeated.sed $(DELIVERY_DIR)/$(DESIGN)_pins.txt > $(DELIVERY_BAD_DIR)/$(DESIGN)_pins.txt
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only pins --work $(DELIVERY_BAD_DIR)/work \
	  --replace $(DESIGN)_pins.txt=$(DELIVERY_BAD_DIR)/$(DESIGN)_pins.txt > $(DELIVERY_BAD_DIR)/pins.log
	grep -q 'FAIL pins: ld_valid is listed 2 times' $(DELIVERY_BAD_DIR)/pins.log
	grep -q 'FAIL pins: ld_ready is missing from the pin order' $(DELIVERY_BAD_DIR)/pins.log
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only sdc --work $(DELIVERY_BAD_DIR)/work \
	  --replace $(GRADE_VIEW)_func.sdc=tests/cases/delivery_unknown_port.sdc > $(DELIVERY_BAD_DIR)/sdc.log
	grep -q "FAIL sdc/func: .*port 'ld_req_valid' not found" $(DELIVERY_BAD_DIR)/sdc.log
	sed -f tests/cases/delivery_scan_reordered.sed $(DELIVERY_DIR)/$(GRADE_VIEW)_scan.def \
	  > $(DELIVERY_BAD_DIR)/$(GRADE_VIEW)_scan.def
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only scan --chains $(SCAN_RECORD) \
	  --work $(DELIVERY_BAD_DIR)/work --replace $(GRADE_VIEW)_scan.def=$(DELIVERY_BAD_DIR)/$(GRADE_VIEW)_scan.def \
	  > $(DELIVERY_BAD_DIR)/scan.log
	grep -q "FAIL scan: chain 0 departs from the netlist's SI order at element 2" $(DELIVERY_BAD_DIR)/scan.log
	grep -q 'FAIL scan: chain 5 holds [0-9]* flops, the chain record [0-9]*' $(DELIVERY_BAD_DIR)/scan.log
	grep -q "FAIL scan: the DEF leaves out 1 of the netlist's scan flops" $(DELIVERY_BAD_DIR)/scan.log
	sed -f tests/cases/delivery_library_other_grade.sed $(DELIVERY_DIR)/$(GRADE_VIEW)_func_SS.lib \
	  > $(DELIVERY_BAD_DIR)/$(GRADE_VIEW)_func_SS.lib
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only liberty \
	  --work $(DELIVERY_BAD_DIR)/work --replace $(GRADE_VIEW)_func_SS.lib=$(DELIVERY_BAD_DIR)/$(GRADE_VIEW)_func_SS.lib \
	  > $(DELIVERY_BAD_DIR)/liberty.log
	grep -q "FAIL liberty/func: $(GRADE_VIEW)_func_SS.lib holds library $(OTHER_VIEW)_func_SS, which names $(OTHER_GRADE_FAULT)" \
	  $(DELIVERY_BAD_DIR)/liberty.log
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only liberty \
	  --work $(DELIVERY_BAD_DIR)/work --replace $(GRADE_VIEW)_func_context.sdc=tests/cases/delivery_context_unguarded.sdc \
	  > $(DELIVERY_BAD_DIR)/context.log
	grep -q "FAIL liberty/func: Warning .*delivery_context_unguarded.sdc line 3, port 'scan_enable' not found" \
	  $(DELIVERY_BAD_DIR)/context.log
	grep -q "FAIL liberty/func: .*delivery_context_unguarded.sdc took library $(OTHER_VIEW)_func_SS without stopping" \
	  $(DELIVERY_BAD_DIR)/context.log
	mkdir -p $(DELIVERY_BAD_DIR)/names/ir_maps
	find $(DELIVERY_DIR) -type f -printf '%P\n' > $(DELIVERY_BAD_DIR)/names.txt
	sed -f tests/cases/delivery_names_other_grade.sed $(DELIVERY_BAD_DIR)/names.txt | paste -d ' ' $(DELIVERY_BAD_DIR)/names.txt - \
	  | while read -r name renamed; do ln -s $(abspath $(DELIVERY_DIR))/$$name $(DELIVERY_BAD_DIR)/names/$$renamed; done
	! python3 scripts/check_delivery.py check $(DELIVERY_BAD_DIR)/names $(DELIVERY_GRADE) --only names \
	  --work $(DELIVERY_BAD_DIR)/work > $(DELIVERY_BAD_DIR)/names.log
	grep -q "FAIL names: $(OTHER_VIEW)_func_SS.lib is named for $(OTHER_GRADE_FAULT)" \
	  $(DELIVERY_BAD_DIR)/names.log
	grep -q "FAIL names: $(DESIGN).v is a view of one grade, but its name carries no grade" $(DELIVERY_BAD_DIR)/names.log
	jq -f tests/cases/delivery_manifest_other_grade.jq $(DELIVERY_DIR)/manifest.json > $(DELIVERY_BAD_DIR)/manifest.json
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only manifest \
	  --work $(DELIVERY_BAD_DIR)/work --replace manifest.json=$(DELIVERY_BAD_DIR)/manifest.json \
	  > $(DELIVERY_BAD_DIR)/manifest.log
	grep -q "FAIL manifest: manifest.json names the grade $(OTHER_GRADE_NAME), not $(GRADE_NAME)" \
	  $(DELIVERY_BAD_DIR)/manifest.log
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) --grade $(OTHER_GRADE_NAME) --level $(LEVEL) \
	  --config $(SIGNOFF_CONFIG) --only names --work $(DELIVERY_BAD_DIR)/work > $(DELIVERY_BAD_DIR)/grade.log
	grep -q "FAIL grade: the grade $(OTHER_GRADE_NAME) runs at [0-9]* MHz, but $(SIGNOFF_CONFIG) clocks clk at" \
	  $(DELIVERY_BAD_DIR)/grade.log
	! python3 scripts/check_delivery.py check $(DELIVERY_DIR) $(DELIVERY_GRADE) --only shared --other $(DELIVERY_BAD_DIR) \
	  --work $(DELIVERY_BAD_DIR)/work > $(DELIVERY_BAD_DIR)/shared.log
	grep -q "FAIL shared: $(DESIGN)_pins.txt differs from the one in $(DELIVERY_BAD_DIR)" $(DELIVERY_BAD_DIR)/shared.log
