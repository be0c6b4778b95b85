# rcfe build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/equiv_revc.mk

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
# Speed grade: constraints/grade_$(GRADE).sdc gives the clock and the port budgets
GRADE ?= rcfe
GRADE_FILE = constraints/grade_$(GRADE).sdc

export BUILD_DIR := $(CURDIR)/$(BUILD)
export RTL_FILES := $(FILE_LIST)
# Draws that synthesis keeps the best of (1 when empty), and the search:
# empty for the usual one, long for the longest (tools/synth.tcl)
SYNTH_TRIES ?=
SYNTH_SEARCH ?=
export PLATFORM_DIR THREADS TAPS GRADE SYNTH_TRIES SYNTH_SEARCH

# Inputs by stage
RTL_ROOT = $(filter-out ./,$(dir $(patsubst %/,%,$(dir $(FILE_LIST)))))
RTL_SOURCES = $(FILE_LIST) $(addprefix $(RTL_ROOT),$(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LIST) 2>/dev/null | grep -v '^[-+]'))
CONSTRAINTS := constraints/rcfe_func.sdc constraints/rcfe_shift.sdc
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(GRADE_FILE) constraints/rcfe_func.sdc $(wildcard tools/hooks/*.tcl) \
	$(if $(LAYOUT_SETTINGS),flow/stage.tcl flow/spare_clocks.tcl flow/clock_gate_sizes.tcl $(LAYOUT_SETTINGS))
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl flow/settings.tcl $(GRADE_FILE) constraints/rcfe_func.sdc
FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS = $(BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON)
CTS_INPUTS = $(BUILD)/place.odb flow/cts.tcl flow/clock_leaves.tcl $(FLOW_COMMON)
GROUTE_INPUTS = $(BUILD)/cts.odb flow/groute.tcl $(FLOW_COMMON)
RECOVER_INPUTS = $(BUILD)/groute.odb flow/recover.tcl $(FLOW_COMMON)
ROUTE_INPUTS = $(BUILD)/recover.odb flow/route.tcl $(FLOW_COMMON)
GRID_INPUTS = $(BUILD)/route.odb flow/grid.tcl flow/pdn.tcl $(FLOW_COMMON)
FINAL_INPUTS = $(BUILD)/grid.odb flow/final.tcl flow/gds.py flow/timing_model.tcl $(FLOW_COMMON)

.PHONY: all deps synth floorplan place cts groute recover route grid final image views clean FORCE
all: final

# Packages that the build needs beyond the installed tools
# patch applies eco/ to the copy of the sources, pytest runs the model's and
# the own scripts' tests, and the layout module reads GDS in the XOR.
APT_PACKAGES := patch
deps:
	apt-get update -qq
	apt-get install -y -qq --no-install-recommends $(APT_PACKAGES)
	python3 -m pip install --quiet -r requirements.txt

# Layout settings of a configuration
# LAYOUT_SETTINGS names a Tcl file of settings beside flow/settings.tcl, and
# the layout stages then run through flow/stage.tcl, which reads it first.
# Builds that name none run their stage scripts directly, so their stamps
# and layouts stay as they are. GRID_STAGE=skip takes the routed layout as
# the grid stage's, for a grid that is built whole at the floorplan.
LAYOUT_SETTINGS ?=
GRID_STAGE ?= run
run_stage = $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LAYOUT_SETTINGS)) STAGE_SCRIPT=$(abspath $(1)) \
	$(RUN_PNR) flow/stage.tcl,$(RUN_PNR) $(1))

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns when an input changes and not when it is merely touched.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),TAPS=$(TAPS) SYNTH_TRIES=$(SYNTH_TRIES) SYNTH_SEARCH=$(SYNTH_SEARCH))
$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),DIE=$(DIE))
$(STAMPS)/place.sha256: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(STAMPS)/cts.sha256: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(STAMPS)/groute.sha256: $(BUILD)/cts.odb FORCE
	$(call content_stamp,$(GROUTE_INPUTS))
$(STAMPS)/recover.sha256: $(BUILD)/groute.odb FORCE
	$(call content_stamp,$(RECOVER_INPUTS))
$(STAMPS)/route.sha256: $(BUILD)/recover.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(STAMPS)/grid.sha256: $(BUILD)/route.odb FORCE
	$(call content_stamp,$(GRID_INPUTS))
$(STAMPS)/final.sha256: $(BUILD)/grid.odb FORCE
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
	$(call run_stage,flow/floorplan.tcl) 2>&1 | tee -a $(LOGS)/floorplan.log

# Placement, spares and scan chains
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/place.tcl) 2>&1 | tee $(LOGS)/place.log

# Clock tree
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/cts.tcl) 2>&1 | tee $(LOGS)/cts.log

# Global route and repair
groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(STAMPS)/groute.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/groute.tcl) 2>&1 | tee $(LOGS)/groute.log

# Threshold-voltage and size recovery
recover: $(BUILD)/recover.odb
$(BUILD)/recover.odb: $(STAMPS)/recover.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/recover.tcl) 2>&1 | tee $(LOGS)/recover.log

# Detailed routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/route.tcl) 2>&1 | tee $(LOGS)/route.log

# Grid straps added to the routed layout, and the touched nets routed again
grid: $(BUILD)/grid.odb
$(BUILD)/grid.odb: $(STAMPS)/grid.sha256
	@mkdir -p $(LOGS)
ifeq ($(GRID_STAGE),skip)
	cp $(BUILD)/route.def $(BUILD)/grid.def
	cp $(BUILD)/route.odb $@
	@echo "grid: stage skipped, the routed layout stands" | tee $(LOGS)/grid.log
else
	$(call run_stage,flow/grid.tcl) 2>&1 | tee $(LOGS)/grid.log
endif

# Fill, views and GDS through KLayout
final: $(BUILD)/final.gds
$(BUILD)/final.gds: $(STAMPS)/final.sha256
	@mkdir -p $(LOGS)
	$(call run_stage,flow/final.tcl) 2>&1 | tee $(LOGS)/final.log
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
# $(1) is the build folder of the revision.
define copy_views
	@mkdir -p $(1)/views
	cp $(1)/final.gds $(1)/views/$(DESIGN).gds
	cp $(1)/final.odb $(1)/views/$(DESIGN).odb
	cp $(1)/final.def $(1)/views/$(DESIGN).def
	cp $(1)/final.lef $(1)/views/$(DESIGN).lef
	cp $(1)/final_slow.lib $(1)/views/$(DESIGN)_slow.lib
	cp $(1)/final_fast.lib $(1)/views/$(DESIGN)_fast.lib
	cp $(1)/final.v $(1)/views/$(DESIGN).v
	cp $(1)/final.spef $(1)/views/$(DESIGN).spef
	@mkdir -p $(1)/logs
	for mode in func shift; do for corner in slow typical fast; do \
		BUILD_DIR=$(CURDIR)/$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(RUN_PNR) flow/clock_arrival.tcl \
			> $(1)/logs/arrival_$${mode}_$${corner}.log 2>&1 || { tail -20 $(1)/logs/arrival_$${mode}_$${corner}.log; exit 1; }; \
		grep '^arrival:' $(1)/logs/arrival_$${mode}_$${corner}.log; \
	done; done
	python3 scripts/sdc_views.py --grade $(GRADE_FILE) --constraints $(CONSTRAINTS) --reports $(1)/reports --output $(1)/views
	python3 scripts/check_layout.py --def $(1)/final.def --abstract $(1)/final.lef --only pins,spares,boundary \
		--pin-order $(1)/views/pin_order.tsv --spare-map $(1)/views/spare_map.tsv
	@echo "views: $(1)/views"
endef

views: $(BUILD)/final.gds
	$(call copy_views,$(BUILD))

# The SDC views read alone in the open timer, against the own constraints
.PHONY: view-check
view-check: views
	python3 scripts/check_views.py --grade $(GRADE_FILE) --views $(BUILD)/views --out $(BUILD)/reports/views --jobs 8

# Worst paths and clock figures of the final layout, one mode and corner a session
.PHONY: paths
paths: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/paths.log
	for mode in func shift; do for corner in slow typical fast; do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner $(RUN_PNR) flow/report_paths.tcl 2>&1 | tee -a $(LOGS)/paths.log || exit 1; \
	done; done

# Clock tree figures of the tree stage and of the final layout
.PHONY: clock-report clock-shape
clock-report: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	CLOCK_STAGE=cts CLOCK_CORNER=slow $(RUN_PNR) flow/clock_report.tcl 2>&1 | grep '^clock:' | tee $(LOGS)/clock.log
	for corner in slow fast; do \
		CLOCK_STAGE=final CLOCK_CORNER=$$corner $(RUN_PNR) flow/clock_report.tcl 2>&1 | grep '^clock:' | tee -a $(LOGS)/clock.log || exit 1; \
	done

# The same tree on placements drawn with other seeds
# The synthesized netlist is shared, so only the placement differs. Each seed
# is compared with the build, and every seed runs before the target fails.
PERTURB ?= build/perturb
PERTURB_SEEDS ?= 3 7 11
clock-shape: $(BUILD)/cts.odb
	CLOCK_STAGE=cts CLOCK_CORNER=slow $(RUN_PNR) flow/clock_report.tcl 2>&1 | grep '^clock:'
	@failed=0; for seed in $(PERTURB_SEEDS); do \
		mkdir -p $(PERTURB)_$$seed/stamps $(PERTURB)_$$seed/reports; \
		cp $(STAMPS)/synth.sha256 $(PERTURB)_$$seed/stamps/; \
		cp $(BUILD)/reports/synth_* $(PERTURB)_$$seed/reports/; \
		cp $(BUILD)/synth.v $(PERTURB)_$$seed/; \
		PLACE_SEED=$$seed $(MAKE) --no-print-directory cts BUILD=$(PERTURB)_$$seed > $(LOGS)/clock_shape_$$seed.log 2>&1 || exit 1; \
		BUILD_DIR=$(CURDIR)/$(PERTURB)_$$seed CLOCK_STAGE=cts CLOCK_CORNER=slow $(RUN_PNR) flow/clock_report.tcl \
			>> $(LOGS)/clock_shape_$$seed.log 2>&1 || exit 1; \
		echo "shape: seed $$seed"; \
		python3 scripts/clock_shape.py --base $(BUILD)/reports/clock_cts_slow.rpt \
			--other $(PERTURB)_$$seed/reports/clock_cts_slow.rpt || failed=1; \
	done; exit $$failed

# Testbench in the simulator, one run
# The macro pin monitor wraps the portable bench, because it binds into the
# macros. BENCH_ROOT points the bench at a patched copy of the sources.
BENCH_ROOT ?=
BENCH_FILES = $(addprefix $(BENCH_ROOT),tb/rcfe_tb_pkg.sv tb/rcfe_tb_axi.sv tb/rcfe_tb.sv tb/rcfe_tb_macros.sv)
BENCH_TOP := rcfe_tb_macros
SIM_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv
RUNS_FILE = $(BENCH_ROOT)tb/runs.txt
SIM_PLUSARGS ?=
TEST ?= +test=workload +axi_phase=0
.PHONY: sim sim-all vectors model-test checks scan-sim reset-check signoff ci
sim:
	@mkdir -p $(BUILD)/sim
	{ echo "+incdir+$(CURDIR)/$(BENCH_ROOT)"; sed 's|^|$(CURDIR)/$(RTL_ROOT)|' $(FILE_LIST); } > $(BUILD)/sim/files.f
	$(RUN_SIM) -f $(BUILD)/sim/files.f $(SIM_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) $(TEST) $(SIM_PLUSARGS)

# Every testbench run in the simulator
sim-all:
	@grep -v '^#' $(RUNS_FILE) | grep . | while read -r run; do \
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
SIGNOFF_FLAGS ?=
checks: $(BUILD)/place.def
	python3 scripts/check_layout.py --def $(BUILD)/place.def --settings flow/settings.tcl --settings flow/common.tcl \
		--only utilization,keepouts,macros,pins,routing_layers,vt_mix,scan,spares,macro_clocks \
		--pin-order $(BUILD)/pin_order.tsv --spare-map $(BUILD)/spare_map.tsv

scan-sim: $(BUILD)/final.gds
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --out $(BUILD)/scan_sim

RESET_RTL_LIST ?= rtl/files.f
reset-check: $(BUILD)/final.gds
	python3 scripts/reset_x_check.py --netlist $(BUILD)/final.v --rtl-list $(RESET_RTL_LIST) --out $(BUILD)/reset_check

# Standard-cell power at the workload, by window
# It takes the final files of the build folder as they stand, so build them
# first. The workload runs at the clock of POWER_DESIGN, and its stream must
# fall on the [power] window of the grade's sign-off settings. Every window is
# priced in its own timer run. POWER_REFERENCE_MW takes sign-off's
# standard-cell figure of the same layout over the stream (power_mw less
# macro_power_mw), to which the stream's total is compared.
POWER_REFERENCE_MW ?=
POWER_BENCH_ROOT ?=
POWER_DESIGN ?= design.json
POWER_WINDOW_CONFIG = signoff/grade_$(GRADE).toml
POWER_LIMITS = signoff/$(GRADE).limits.toml
POWER_DIR = $(abspath $(BUILD))/power
.PHONY: power
power:
	@mkdir -p $(POWER_DIR) $(LOGS)
	rm -f $(POWER_DIR)/windows.txt
	python3 scripts/power_breakdown.py activity --netlist $(BUILD)/final.v --out $(POWER_DIR) --design $(POWER_DESIGN) \
		--config $(POWER_WINDOW_CONFIG) $(if $(POWER_BENCH_ROOT),--bench-root $(POWER_BENCH_ROOT)) 2>&1 | tee $(LOGS)/power.log
	for window in $$(cat $(POWER_DIR)/windows.txt); do \
		BUILD_DIR=$(abspath $(BUILD)) POWER_DIR=$(POWER_DIR)/$$window $(RUN_PNR) flow/power_report.tcl 2>&1 | tee -a $(LOGS)/power.log || exit 1; \
	done
	python3 scripts/power_breakdown.py report --netlist $(BUILD)/final.v --power-dir $(POWER_DIR) --limits $(POWER_LIMITS) \
		--out $(POWER_DIR)/power_breakdown $(if $(POWER_REFERENCE_MW),--reference-mw $(POWER_REFERENCE_MW)) 2>&1 | tee -a $(LOGS)/power.log

# Static drop of the final layout, or of a grid candidate, in the router
# DROP_POWER names a table of instance power in W (instance, cell, internal,
# switching, leakage, total), such as sign-off's power/instances.tsv of the
# same layout. DROP_GRID names a grid file that is built in place of the
# layout's own. The figures are estimates for comparing grids.
DROP_POWER ?=
DROP_GRID ?=
.PHONY: drop-what-if
drop-what-if: $(BUILD)/final.gds
	@test -n "$(DROP_POWER)" || { echo "drop-what-if: give DROP_POWER"; exit 1; }
	@mkdir -p $(LOGS)
	BUILD_DIR=$(abspath $(BUILD)) DROP_POWER=$(abspath $(DROP_POWER)) DROP_OUT=$(abspath $(BUILD))/drop \
		$(if $(DROP_GRID),DROP_GRID=$(abspath $(DROP_GRID))) $(RUN_PNR) flow/drop_what_if.tcl 2>&1 | tee $(LOGS)/drop.log

# Whole sign-off of every configuration from a clean build
# SIGNOFF_FLAGS passes options such as --record or --release to every run.
# Revision A is built to GDS, then revision B by its metal-only change and the
# 1.5 GHz grade by the same stages as revision A; the own checks, the proofs,
# the trees' shape tests, the XOR and the drop-in comparison run first, then
# the sign-off command on each configuration, one after the other.
signoff: final views view-check checks scan-sim reset-check equiv power clock-report clock-shape revb-sim-all revb-model-test revb-views \
		revb-view-check revb-checks revb-equiv xor revb-power fast fast-views fast-view-check fast-checks fast-equiv fast-power \
		fast-clock-report fast-clock-shape dropin revc-sim-all revc-gate-test revc revc-views revc-view-check revc-checks revc-equiv \
		revc-power revc-candidates revc-gate-report revc-clock-report revc-clock-shape revc-dropin edge-cases
	signoff run signoff/rcfe.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/rcfe_revb.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/rcfe_fast.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/rcfe_revc.toml -j 8 $(SIGNOFF_FLAGS)

# Revision B
# The patches in eco/ apply in order to a copy of the frozen sources, and the
# change is made on revision A's routed database with its spare cells only.
# ECO_PATCHES can hold back either change.
REVB ?= build/revb
ifneq ($(BUILD),$(REVB))
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CHANGES = $(patsubst %.patch,%.tcl,$(ECO_PATCHES))
REVB_BASE_FILES = $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)
ECO_INPUTS = $(STAMPS)/final.sha256 flow/eco.tcl flow/eco_final.tcl $(ECO_CHANGES) $(FLOW_COMMON)
.PHONY: revb-src revb-synth revb revb-views revb-view-check revb-equiv revb-sim-all revb-model-test revb-checks xor

$(REVB)/stamps/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(REVB_BASE_FILES) scripts/revb_design.py signoff/revb_bench.toml design.json,TAPS=$(TAPS))
$(REVB)/stamps/eco.sha256: $(BUILD)/final.gds FORCE
	$(call content_stamp,$(ECO_INPUTS),ECO_PATCHES=$(ECO_PATCHES))

# Patched sources, vectors from the patched model and the bench description
revb-src: $(REVB)/design.json
$(REVB)/design.json: $(REVB)/stamps/src.sha256
	rm -rf $(REVB)/src
	mkdir -p $(REVB)/src/tests
	cp -r rtl tb model $(REVB)/src/
	cp -r tests/cases $(REVB)/src/tests/
	rm -rf $(REVB)/src/tests/cases/__pycache__
	@for patch in $(ECO_PATCHES); do echo "revb: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(REVB)/src < $$patch || exit 1; done
	python3 $(REVB)/src/model/gen_vectors.py --out $(REVB)/src/tests/cases/vectors --taps $(TAPS)
	python3 scripts/revb_design.py --design design.json --source $(REVB)/src --config signoff/revb_bench.toml --output $@

# Synthesis of the patched RTL, the reference of the proofs
revb-synth: $(REVB)/synth.v
$(REVB)/synth.v: $(REVB)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(REVB) FILE_LIST=$(REVB)/src/rtl/files.f

# Metal-only change, extraction, views and GDS
# Revision A's wiring is held inside the die first, because the router
# reworks held wires that leave it and left some of them open.
revb: $(REVB)/final.gds
$(REVB)/final.gds: $(REVB)/stamps/eco.sha256
	@mkdir -p $(REVB)/logs
	python3 scripts/check_layout.py --def $(BUILD)/final.def --abstract $(BUILD)/final.lef --only boundary
	BUILD_DIR=$(CURDIR)/$(REVB) ECO_BASE=$(CURDIR)/$(BUILD) ECO_CHANGES="$(addprefix $(CURDIR)/,$(ECO_CHANGES))" \
		$(RUN_PNR) flow/eco.tcl 2>&1 | tee $(REVB)/logs/eco.log
	BUILD_DIR=$(CURDIR)/$(REVB) $(RUN_PNR) flow/eco_final.tcl 2>&1 | tee -a $(REVB)/logs/eco.log
	VIEW_CORNER=slow BUILD_DIR=$(CURDIR)/$(REVB) $(RUN_PNR) flow/timing_model.tcl 2>&1 | tee -a $(REVB)/logs/eco.log
	VIEW_CORNER=fast BUILD_DIR=$(CURDIR)/$(REVB) $(RUN_PNR) flow/timing_model.tcl 2>&1 | tee -a $(REVB)/logs/eco.log
	klayout -zz -rd def_file=$(REVB)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
		-r flow/gds.py 2>&1 | tee -a $(REVB)/logs/eco.log

# Hand-off views, proofs and own checks of revision B
revb-views: $(REVB)/final.gds
	$(call copy_views,$(REVB))
	cp $(REVB)/eco_spares.tsv $(REVB)/views/
revb-view-check: revb-views
	python3 scripts/check_views.py --grade $(GRADE_FILE) --views $(REVB)/views --out $(REVB)/reports/views --jobs 8
revb-equiv: $(REVB)/final.gds $(REVB)/synth.v
	$(MAKE) --no-print-directory equiv BUILD=$(REVB) FILE_LIST=$(REVB)/src/rtl/files.f EQUIV_UNHINTED=final \
		EQUIV_FROM_RESET=final
revb-sim-all: $(REVB)/design.json
	$(MAKE) --no-print-directory sim-all BUILD=$(REVB) FILE_LIST=$(REVB)/src/rtl/files.f BENCH_ROOT=$(REVB)/src/ \
		SIM_PLUSARGS=+vectors=$(REVB)/src/tests/cases/vectors
revb-model-test: $(REVB)/design.json
	python3 -m pytest -q $(REVB)/src/model/test_model.py
revb-checks: $(REVB)/final.gds $(REVB)/design.json
	python3 scripts/check_layout.py --def $(REVB)/final.def --abstract $(REVB)/final.lef --settings flow/settings.tcl \
		--settings flow/common.tcl --only keepouts,macros,pins,routing_layers,vt_mix,scan,spares,macro_clocks,boundary
	python3 scripts/scan_shift.py --netlist $(REVB)/final.v --out $(REVB)/scan_sim
	python3 scripts/reset_x_check.py --netlist $(REVB)/final.v --rtl-list $(REVB)/src/rtl/files.f --out $(REVB)/reset_check

# Standard-cell power of revision B at the workload
# The workload runs in the patched bench, which build/revb holds as it
# stands. Sign-off's figure for revision B goes in REVB_POWER_REFERENCE_MW.
REVB_POWER_REFERENCE_MW ?=
.PHONY: revb-power
revb-power:
	$(MAKE) --no-print-directory power BUILD=$(REVB) POWER_BENCH_ROOT=$(REVB)/src POWER_DESIGN=$(REVB)/design.json \
		POWER_REFERENCE_MW=$(REVB_POWER_REFERENCE_MW)

# XOR of the base layers against revision A
# The device layers and M1 must not differ; the layers from V1 up that do are
# the masks of the respin.
GDS_LAYER_MAPS := $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt flow/gds_layers.map
xor: $(REVB)/final.gds
	python3 scripts/gds_xor.py --base $(BUILD)/final.gds --respin $(REVB)/final.gds --top $(DESIGN) \
		$(addprefix --layer-map ,$(GDS_LAYER_MAPS)) --report $(REVB)/gds_xor.rpt
endif

# The 1.5 GHz speed grade
# A new all-layer layout of revision B's function: the patched sources go
# through the same stages as revision A's, with the grade's constraint file
# (constraints/grade_rcfe_fast.sdc) in place of the 1.35 GHz one, into a
# build folder of its own.
FAST ?= build/fast
FAST_GRADE := rcfe_fast
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) FILE_LIST=$(REVB)/src/rtl/files.f GRADE=$(FAST_GRADE) \
	PERTURB=$(FAST)_perturb
ifeq ($(filter $(BUILD),$(REVB) $(FAST)),)
.PHONY: fast-design fast fast-views fast-view-check fast-checks fast-equiv fast-power fast-paths fast-clock-report \
	fast-clock-shape fast-image dropin
fast-design: $(FAST)/design.json
$(FAST)/design.json: $(REVB)/design.json scripts/grade_design.py constraints/grade_$(FAST_GRADE).sdc
	python3 scripts/grade_design.py --design $(REVB)/design.json --grade constraints/grade_$(FAST_GRADE).sdc --output $@
fast: $(FAST)/design.json
	$(FAST_MAKE) final
fast-views: fast
	$(FAST_MAKE) views
fast-view-check: fast
	$(FAST_MAKE) view-check
fast-checks: fast
	$(FAST_MAKE) checks scan-sim reset-check RESET_RTL_LIST=$(REVB)/src/rtl/files.f
fast-equiv: fast
	$(FAST_MAKE) equiv
fast-paths: fast
	$(FAST_MAKE) paths
fast-clock-report: fast
	$(FAST_MAKE) clock-report
fast-clock-shape: fast
	$(FAST_MAKE) clock-shape
fast-image: fast
	$(FAST_MAKE) image

# Standard-cell power of the speed grade at the workload, in the patched bench
# and at the grade's clock, on build/fast as it stands
FAST_POWER_REFERENCE_MW ?=
fast-power:
	$(FAST_MAKE) power POWER_BENCH_ROOT=$(REVB)/src POWER_DESIGN=$(FAST)/design.json \
		POWER_REFERENCE_MW=$(FAST_POWER_REFERENCE_MW)

# The speed grade drops into the 1.35 GHz part's place: the same outline,
# pins and M8/M9 straps in both final layouts
dropin: $(BUILD)/final.gds fast
	python3 scripts/check_dropin.py --base $(BUILD)/final.def --other $(FAST)/final.def --report $(FAST)/reports/dropin.rpt
endif

# Revision C
# Revision B's function at 1.35 GHz with the power changes in revc/rtl/,
# laid out again on all layers in revision A's outline. Its sources are
# committed, so synthesis reads revc/rtl/files.f itself. The grid of the
# grid stage is built at the floorplan (flow/revc.tcl), so the grid stage is
# skipped and no signal net is routed twice. Its synthesis takes the longest
# search and keeps the best of four draws, because its placement stands near
# the layout check's 65% utilization.
REVC ?= build/revc
REVC_FILE_LIST := revc/rtl/files.f
REVC_MAKE = $(MAKE) --no-print-directory BUILD=$(REVC) FILE_LIST=$(REVC_FILE_LIST) LAYOUT_SETTINGS=flow/revc.tcl \
	GRID_STAGE=skip PERTURB=$(REVC)_perturb SYNTH_TRIES=4 SYNTH_SEARCH=long
ifeq ($(filter $(BUILD),$(REVB) $(FAST) $(REVC)),)
.PHONY: revc-design revc revc-views revc-view-check revc-checks revc-equiv revc-power revc-paths revc-clock-report \
	revc-clock-shape revc-image revc-sim-all revc-gate-test revc-dropin
revc-design: $(REVC)/design.json
$(REVC)/design.json: $(REVB)/design.json $(REVC_FILE_LIST) scripts/revc_design.py
	python3 scripts/revc_design.py --design $(REVB)/design.json --file-list $(REVC_FILE_LIST) --output $@
revc: $(REVC)/design.json
	$(REVC_MAKE) final
revc-views: revc
	$(REVC_MAKE) views
revc-view-check: revc
	$(REVC_MAKE) view-check
revc-checks: revc
	$(REVC_MAKE) checks scan-sim reset-check RESET_RTL_LIST=$(REVC_FILE_LIST)
revc-equiv: revc
	$(REVC_MAKE) equiv
revc-paths: revc
	$(REVC_MAKE) paths
revc-clock-report: revc
	$(REVC_MAKE) clock-report
revc-clock-shape: revc
	$(REVC_MAKE) clock-shape
revc-image: revc
	$(REVC_MAKE) image

# Revision B's bench on revision C's sources, all sixteen runs
revc-sim-all: $(REVB)/design.json
	$(MAKE) --no-print-directory sim-all BUILD=$(REVC) FILE_LIST=$(REVC_FILE_LIST) BENCH_ROOT=$(REVB)/src/ \
		SIM_PLUSARGS=+vectors=$(REVB)/src/tests/cases/vectors

# Standard-cell power of revision C at the workload, in revision B's bench
# at 1.35 GHz, on build/revc as it stands
REVC_POWER_REFERENCE_MW ?=
revc-power:
	$(REVC_MAKE) power POWER_BENCH_ROOT=$(REVB)/src POWER_DESIGN=$(REVC)/design.json \
		POWER_LIMITS=signoff/rcfe_revc.limits.toml POWER_REFERENCE_MW=$(REVC_POWER_REFERENCE_MW)

# Power saved by each candidate, from the power folders of revisions B and C
# as they stand (make revb-power and make revc-power first).
# CANDIDATE_BEFORE and CANDIDATE_AFTER name build folders that hold final.v
# and power/.
CANDIDATE_BEFORE ?= $(REVB)
CANDIDATE_AFTER ?= $(REVC)
.PHONY: revc-candidates
revc-candidates:
	python3 scripts/candidate_power.py --groups scripts/candidate_groups.tsv \
		--before-netlist $(CANDIDATE_BEFORE)/final.v --before-power $(CANDIDATE_BEFORE)/power \
		--after-netlist $(CANDIDATE_AFTER)/final.v --after-power $(CANDIDATE_AFTER)/power \
		--out $(CANDIDATE_AFTER)/power/candidates

# Clock gates of revision C closed in their stretches, in revision B's bench
revc-gate-test: $(REVB)/design.json
	python3 -m pytest -q -s tests/cases/test_gate_enables.py

# Reset, capture, zone clear and AXI edge cases on revisions A, B and C
.PHONY: edge-cases
edge-cases: $(REVB)/design.json
	python3 -m pytest -q -s tests/cases/test_edge_cases.py

# Revision C drops into revision A's place
revc-dropin: $(BUILD)/final.gds revc
	python3 scripts/check_dropin.py --base $(BUILD)/final.def --other $(REVC)/final.def --report $(REVC)/reports/dropin.rpt

# Timing of revision C's new clock gates, on build/revc as it stands
# Each corner is timed in a session of its own, because with both loaded the
# fast view can take the slow delays. A gate is new when revision B's routed
# netlist has no gate of its name. REVC_GATE_DIR takes the report to another
# build folder.
REVC_GATE_DIR ?= $(REVC)
.PHONY: revc-gate-report
revc-gate-report: $(REVC)/final.odb $(REVC)/final.spef $(REVB)/final.v
	@mkdir -p $(REVC_GATE_DIR)/logs
	rm -f $(REVC_GATE_DIR)/reports/gates/slow.tsv $(REVC_GATE_DIR)/reports/gates/fast.tsv
	for corner in slow fast; do \
		BUILD_DIR=$(abspath $(REVC_GATE_DIR)) GATE_LAYOUT=$(abspath $(REVC)) GATE_REFERENCE=$(abspath $(REVB))/final.v \
			GATE_CORNER=$$corner $(RUN_PNR) flow/gate_report.tcl 2>&1 | tee $(REVC_GATE_DIR)/logs/gate_$$corner.log \
			| grep -E '^(gates:|Error)' || exit 1; \
	done
	python3 scripts/gate_table.py --reports $(REVC_GATE_DIR)/reports/gates 2>&1 | tee $(REVC_GATE_DIR)/logs/gate_table.log
endif

# Continuous integration: function, the full flows, early constraints, own checks, equivalence
ci:
	$(MAKE) model-test
	$(MAKE) sim-all
	signoff run signoff/rcfe.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j 4
	$(MAKE) final
	signoff run signoff/rcfe.toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/ci-early -j 4
	$(MAKE) checks scan-sim reset-check
	$(MAKE) revb-src
	python3 -m pytest -q tests/cases
	$(MAKE) equiv
	signoff run signoff/rcfe.toml --only placement,macros,grid,routing,slack,constrained,exceptions --out $(SIGNOFF_OUT)/ci-layout -j 4
	$(MAKE) revb-sim-all revb-model-test
	$(MAKE) revb xor revb-checks
	$(MAKE) fast dropin fast-checks
	signoff run signoff/rcfe_fast.toml --only placement,macros,grid,routing,slack,constrained,exceptions --out $(SIGNOFF_OUT)/ci-fast-layout -j 4
	$(MAKE) revc-sim-all revc revc-dropin revc-checks
	signoff run signoff/rcfe_revc.toml --only placement,macros,grid,routing,slack,constrained,exceptions --out $(SIGNOFF_OUT)/ci-revc-layout -j 4

clean:
	rm -rf $(BUILD) $(REVB) $(FAST) $(REVC)

FORCE:
