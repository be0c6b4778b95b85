# rcfe build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include tools/tools.mk

DESIGN := rcfe
TAPS ?= 18
THREADS := 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
IMAGE_STAGE ?= route
# Outline fixed at RTL freeze (doc/floorplan.rst derives it)
DIE ?= 190.080 97.200
FILE_LIST ?= rtl/files.f

export BUILD_DIR := $(CURDIR)/$(BUILD)
export RTL_FILES := $(FILE_LIST)
export PLATFORM_DIR THREADS TAPS

# Inputs by stage
RTL_SOURCES = $(FILE_LIST) $(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LIST) 2>/dev/null | grep -v '^[-+]')
CONSTRAINTS := constraints/rcfe_func.sdc constraints/rcfe_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/rcfe_func.sdc $(wildcard tools/hooks/*.tcl)
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl flow/settings.tcl constraints/rcfe_func.sdc
FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS = $(BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON)
CTS_INPUTS = $(BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON)
ROUTE_INPUTS = $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON)
FINAL_INPUTS = $(BUILD)/route.odb flow/final.tcl flow/gds.py flow/timing_model.tcl $(FLOW_COMMON)

.PHONY: all synth floorplan place cts route final image views clean FORCE
all: final

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns when an input changes and not when it is merely touched.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),TAPS=$(TAPS))
$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),DIE=$(DIE))
$(STAMPS)/place.sha256: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(STAMPS)/cts.sha256: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(STAMPS)/route.sha256: $(BUILD)/cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(STAMPS)/final.sha256: $(BUILD)/route.odb FORCE
	$(call content_stamp,$(FINAL_INPUTS))

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	$(RUN_SYNTH) 2>&1 | tee $(LOGS)/synth.log

# Floorplan, power grid and scan swap
# DIE="W H" fixes the outline; without it the outline follows the synthesized area.
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	python3 flow/floorplan.py --netlist $(BUILD)/synth.v --summary $(BUILD)/reports/synth_summary.rpt \
		--settings flow/settings.tcl $(if $(DIE),--die $(DIE)) --output $(BUILD)/floorplan_geometry.tcl 2>&1 | tee $(LOGS)/floorplan.log
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee -a $(LOGS)/floorplan.log

# Placement, spares and scan chains
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Clock tree
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	$(RUN_PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	$(RUN_PNR) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Fill, views and GDS through KLayout
final: $(BUILD)/final.gds
$(BUILD)/final.gds: $(STAMPS)/final.sha256
	@mkdir -p $(LOGS)
	$(RUN_PNR) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
	VIEW_CORNER=slow $(RUN_PNR) flow/timing_model.tcl 2>&1 | tee -a $(LOGS)/final.log
	VIEW_CORNER=fast $(RUN_PNR) flow/timing_model.tcl 2>&1 | tee -a $(LOGS)/final.log
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
		-r flow/gds.py 2>&1 | tee -a $(LOGS)/final.log

# Every stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Layout picture from a DEF
image: $(BUILD)/$(DESIGN).png
$(BUILD)/$(DESIGN).png: $(BUILD)/$(IMAGE_STAGE).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log

# Hand-off views
VIEWS := $(BUILD)/views
views: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/final.lef $(VIEWS)/$(DESIGN).lef
	cp $(BUILD)/final_slow.lib $(VIEWS)/$(DESIGN)_slow.lib
	cp $(BUILD)/final_fast.lib $(VIEWS)/$(DESIGN)_fast.lib
	cp $(BUILD)/final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN).spef
	cp $(CONSTRAINTS) $(VIEWS)/
	python3 scripts/check_layout.py --def $(BUILD)/final.def --only pins,spares \
		--pin-order $(VIEWS)/pin_order.tsv --spare-map $(VIEWS)/spare_map.tsv
	@echo "views: $(VIEWS)"

# Worst paths and clock figures of the final layout, one mode and corner a session
.PHONY: paths
paths: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/paths.log
	for mode in func shift; do for corner in slow typical fast; do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner $(RUN_PNR) flow/report_paths.tcl 2>&1 | tee -a $(LOGS)/paths.log || exit 1; \
	done; done

# Testbench in the simulator, one run
BENCH_FILES := tb/rcfe_tb_pkg.sv tb/rcfe_tb_axi.sv tb/rcfe_tb.sv
SIM_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv
TEST ?= +test=workload +axi_phase=0
.PHONY: sim sim-all vectors model-test checks scan-sim reset-check signoff ci
sim:
	@mkdir -p $(BUILD)/sim
	sed 's|^|$(CURDIR)/|' $(FILE_LIST) > $(BUILD)/sim/files.f
	$(RUN_SIM) -f $(BUILD)/sim/files.f $(SIM_MODELS) $(BENCH_FILES) --top rcfe_tb $(TEST)

# Every testbench run in the simulator
sim-all:
	@grep -v '^#' tb/runs.txt | grep . | while read -r run; do \
		echo "sim: $$run"; \
		$(MAKE) --no-print-directory sim TEST="$$run" | tail -1 | grep -qx 'BENCH PASS' || { echo "sim: $$run failed"; exit 1; }; \
	done
	@echo "sim: every run passed"

# Reference model and its vectors
vectors:
	python3 model/gen_vectors.py --out tests/cases/vectors --taps $(TAPS)

model-test:
	python3 -m pytest -q model/test_model.py

# Own checks of the placed design and the final netlist
SIGNOFF_OUT := build/signoff
checks: $(BUILD)/place.def
	python3 scripts/check_layout.py --def $(BUILD)/place.def --settings flow/settings.tcl --settings flow/common.tcl \
		--pin-order $(BUILD)/pin_order.tsv --spare-map $(BUILD)/spare_map.tsv

scan-sim: $(BUILD)/final.gds
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --out $(BUILD)/scan_sim

reset-check: $(BUILD)/final.gds
	python3 scripts/reset_x_check.py --netlist $(BUILD)/final.v --out $(BUILD)/reset_check

# Whole sign-off from a clean build, then the own checks
signoff: final views checks scan-sim reset-check
	signoff run signoff/rcfe.toml -j 4

# Continuous integration: function, the full flow, early constraints, own checks, equivalence
ci:
	$(MAKE) model-test
	$(MAKE) sim-all
	signoff run signoff/rcfe.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j 4
	$(MAKE) final
	signoff run signoff/rcfe.toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/ci-early -j 4
	$(MAKE) checks scan-sim reset-check
	python3 -m pytest -q tests/cases
	$(MAKE) equiv
	signoff run signoff/rcfe.toml --only placement,macros,grid,routing,slack,constrained,exceptions --out $(SIGNOFF_OUT)/ci-layout -j 4

clean:
	rm -rf $(BUILD)

FORCE:
