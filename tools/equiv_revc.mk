# Revision C equivalence check

REVC_FILE_LIST ?= revc/rtl/files.f
REVC_REFERENCE_LIST ?= $(REVB)/src/rtl/files.f
REVC_EQUIV_DIR ?= build/revc/equiv
REVC_EQUIV_THREADS ?= 4
REVC_EQUIV_BUDGET ?= 1200
REVC_RESET_CYCLES ?= 4
REVC_EQUIV_OPTIONS ?=
REVC_PROOFS := equiv-revc-rtl equiv-revc-revb
comma := ,

# Fill in a job
# $(1) top, $(2) clocks, $(3) reset, $(4) held inputs, $(5) further keys split
# by ';', $(6) budget, $(7) job file
define revc_job
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
		-e "s|@THREADS@|$(REVC_EQUIV_THREADS)|" -e "s|@BUDGET@|$(6)|" \
		-e "s|@CLOCKS@|$(2)|" -e "s|@RESET@|$(3)|" -e "s|@RESET_CYCLES@|$(REVC_RESET_CYCLES)|" \
		$(if $(strip $(4)),-e "s|^@CONSTANTS@$$|constants: $(4)|",-e '/^@CONSTANTS@$$/d') \
		$(if $(strip $(5)),-e "s|^@OPTIONS@$$|$(subst ;,\n,$(5))|",-e '/^@OPTIONS@$$/d') \
		tools/equiv_revc_job.yaml.in > $(7)
endef

# Write one reference
# $(1) is the name of the masked file list.
define revc_reference
	$(SYNTH_TOOL) ref --top $(DESIGN) -G TAPS=$(TAPS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		--remove-port scan_out --findings $(REVC_EQUIV_DIR)/ref/$(1).findings --threads $(REVC_EQUIV_THREADS) \
		-o $(REVC_EQUIV_DIR)/ref/$(1).v -f $(REVC_EQUIV_DIR)/lists/$(1)/files.f > $(REVC_EQUIV_DIR)/logs/ref_$(1).log 2>&1 \
		|| { cat $(REVC_EQUIV_DIR)/logs/ref_$(1).log; exit 1; }
endef

# Prove the netlist against both references
# The netlist is proved against revision C's own RTL, which covers synthesis,
# and against revision B's RTL with the same claim. The proofs run one after
# the other, so the check never takes more than REVC_EQUIV_THREADS threads.
.PHONY: equiv-revc equiv-revc-lists equiv-revc-synth equiv-revc-ref $(REVC_PROOFS)
.NOTPARALLEL: equiv-revc
equiv-revc: equiv-revc-lists equiv-revc-synth equiv-revc-ref $(REVC_PROOFS)
	@echo "equiv-revc: revision C equals revision B from reset"

# Mask the macro pins in copies of both designs
# A macro pin is compared only where the macro model reads it, because
# revision C may leave the write data and addresses of an idle port stale.
equiv-revc-lists:
	@test -f $(REVC_FILE_LIST) || { echo "equiv-revc: $(REVC_FILE_LIST) is missing"; exit 1; }
	@test -f $(REVC_REFERENCE_LIST) || { echo "equiv-revc: $(REVC_REFERENCE_LIST) is missing, run make revb-src first"; exit 1; }
	rm -rf $(REVC_EQUIV_DIR)/lists
	python3 scripts/macro_pin_masks.py --list $(REVC_FILE_LIST) --out $(REVC_EQUIV_DIR)/lists --name rtl
	python3 scripts/macro_pin_masks.py --list $(REVC_REFERENCE_LIST) --out $(REVC_EQUIV_DIR)/lists --name revb

# Synthesize revision C
equiv-revc-synth:
	@echo "equiv-revc: synthesizing $(REVC_FILE_LIST) at TAPS=$(TAPS)"
	@mkdir -p $(REVC_EQUIV_DIR)/logs
	rm -rf $(REVC_EQUIV_DIR)/synth
	BUILD_DIR=$(abspath $(REVC_EQUIV_DIR))/synth RTL_FILES=$(REVC_EQUIV_DIR)/lists/rtl/files.f THREADS=$(REVC_EQUIV_THREADS) \
		$(RUN_SYNTH) > $(REVC_EQUIV_DIR)/logs/synth.log 2>&1 || { tail -20 $(REVC_EQUIV_DIR)/logs/synth.log; exit 1; }
	@grep '^synth: cells' $(REVC_EQUIV_DIR)/logs/synth.log

# Write both references
equiv-revc-ref:
	@echo "equiv-revc: writing the references from $(REVC_FILE_LIST) and $(REVC_REFERENCE_LIST)"
	@mkdir -p $(REVC_EQUIV_DIR)/ref $(REVC_EQUIV_DIR)/logs
	$(call revc_reference,rtl)
	$(call revc_reference,revb)

# Prove the netlist against one reference
# Both proofs start from the same reset with scan_en at 0, and every clock
# gate is read as the enable of the flops behind it.
$(REVC_PROOFS): equiv-revc-%:
	@echo "equiv-revc: proving the netlist against $(REVC_EQUIV_DIR)/ref/$*.v"
	rm -rf $(REVC_EQUIV_DIR)/$*
	mkdir -p $(REVC_EQUIV_DIR)/$*/in
	cp $(REVC_EQUIV_DIR)/ref/$*.v $(REVC_EQUIV_DIR)/$*/in/ref.v
	cp $(REVC_EQUIV_DIR)/ref/$*.v.boxes $(REVC_EQUIV_DIR)/$*/in/ref.v.boxes
	cp -r $(REVC_EQUIV_DIR)/synth/synth_stages $(REVC_EQUIV_DIR)/$*/in/stages

# Drop scan_out from a copy of the netlist
	perl -0777 -pe 's/,\s*scan_out(?=[\s,)])//; s/^(\s*)output(\s.*?\bscan_out\s*;)/$$1wire$$2/m' \
		$(REVC_EQUIV_DIR)/synth/synth.v > $(REVC_EQUIV_DIR)/$*/in/net.v

# Fill in the job
	$(call revc_job,$(DESIGN),'clk',{rst_n: 0$(comma) axi_aresetn: 0},{scan_en: 0},$(REVC_EQUIV_OPTIONS),$(REVC_EQUIV_BUDGET),$(REVC_EQUIV_DIR)/$*/job.yaml)

# Run the checker
# Exit 0 is the only pass. A difference ends as 1, and a time-out or an
# undecided point as 2, which fails the target too.
	cd $$(realpath $(REVC_EQUIV_DIR)/$*) && { SECONDS=0; $(RUN_EQUIV) job.yaml > $(CURDIR)/$(REVC_EQUIV_DIR)/logs/equiv_$*.log 2>&1; \
		status=$$?; grep -E 'Verdict|Found difference' $(CURDIR)/$(REVC_EQUIV_DIR)/logs/equiv_$*.log; \
		echo "equiv-revc: $* exit $$status after $$SECONDS s"; exit $$status; }

# Check the dropped instances
# A synthesized netlist holds no fill, decap or tap cells, so the checker must
# read every instance.
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		print("equiv-revc: %d points compared, %d instances dropped" % (report["comparison"]["compare_points_compared"], \
		report["counted"]["instances_dropped"][1])); sys.exit(report["counted"]["instances_dropped"][1] != 0)' \
		$(REVC_EQUIV_DIR)/$*/report.json

# Unit-by-unit check
# Each unit whose ports match revision B's apart from scan_en is taken as the
# top in both revisions, with its own clocks and resets and every other input
# free.
REVC_UNIT_NAMES := rcfe_capture rcfe_context rcfe_servo rcfe_regs rcfe_axi
REVC_UNITS ?= $(REVC_UNIT_NAMES)
REVC_UNIT_DIR = $(REVC_EQUIV_DIR)/units
REVC_UNIT_BUDGET ?= 600
REVC_UNIT_OPTIONS ?=
REVC_UNIT_DONT_USE = $(shell echo 'source flow/settings.tcl; puts $$synthesis_dont_use' | tclsh)

# Clocks, resets and parameters by unit
revc_clocks_rcfe_capture := 'clk'
revc_clocks_rcfe_context := 'clk'
revc_clocks_rcfe_servo := 'clk'
revc_clocks_rcfe_regs := 'clk'$(comma) 'axi_clk'
revc_clocks_rcfe_axi := 'axi_clk'
revc_reset_rcfe_capture := {rst: 1}
revc_reset_rcfe_context := {rst: 1}
revc_reset_rcfe_servo := {rst: 1}
revc_reset_rcfe_regs := {axi_rst: 1$(comma) main_reset: 1}
revc_reset_rcfe_axi := {axi_aresetn: 0}
revc_parameters_rcfe_context = -G TAPS=$(TAPS)
revc_parameters_rcfe_regs = -G TAPS=$(TAPS)

# Two free clocks
# The AXI clock of rcfe_regs is an input of its own here, so the checker's
# control rule, which refuses registers beside several clocks, is turned off.
# In the block both clocks come from clk and the rule stays on.
REVC_UNIT_OPTIONS_rcfe_regs := control_rule: off

# Units compared at their transfer outputs only while a transfer is pending
# rcfe_axi loads its request registers on accept, where revision B reloads
# them on every idle clock. Both hold them while a transfer is pending, which
# is the only time that rcfe_regs, the context engine and the capture unit
# read them. Set REVC_UNIT_MASKS empty to compare them on every clock.
REVC_UNIT_MASKS ?= rcfe_axi
revc_unit_top = $(if $(filter $(1),$(REVC_UNIT_MASKS)),$(1)_observed,$(1))

# Units that have no scan_en in revision B
# Their netlist copy for the proof against revision B ties scan_en to 0
# instead of holding it in the job, because the checker refuses a held input
# that the golden lacks.
REVC_UNIT_NEW_SCAN_EN := rcfe_regs rcfe_axi

.PHONY: equiv-revc-units $(addprefix equiv-revc-unit-,$(REVC_UNIT_NAMES))
.NOTPARALLEL: equiv-revc-units

# Run every unit, then fail on any that did not prove
equiv-revc-units:
	@test -f $(REVC_FILE_LIST) || { echo "equiv-revc-units: $(REVC_FILE_LIST) is missing"; exit 1; }
	@test -f $(REVC_REFERENCE_LIST) || { echo "equiv-revc-units: $(REVC_REFERENCE_LIST) is missing, run make revb-src first"; exit 1; }
	@rm -rf $(REVC_UNIT_DIR)/lists
	@python3 scripts/macro_pin_masks.py --list $(REVC_FILE_LIST) --out $(REVC_UNIT_DIR)/lists --name rtl \
		$(addprefix --observe ,$(REVC_UNIT_MASKS))
	@python3 scripts/macro_pin_masks.py --list $(REVC_REFERENCE_LIST) --out $(REVC_UNIT_DIR)/lists --name revb \
		$(addprefix --observe ,$(REVC_UNIT_MASKS))
	@failed=""; for unit in $(REVC_UNITS); do \
		$(MAKE) --no-print-directory equiv-revc-unit-$$unit || failed="$$failed $$unit"; done; \
	echo "equiv-revc-units: summary"; cat $(addprefix $(REVC_UNIT_DIR)/,$(addsuffix /result.txt,$(REVC_UNITS))); \
	if [ -n "$$failed" ]; then echo "equiv-revc-units: not proved:$$failed"; exit 1; fi; \
	echo "equiv-revc-units: every unit of revision C equals revision B's from reset"

# Prove one unit
# The netlist of the unit is proved against its own RTL and against revision
# B's unit with the same claim.
$(addprefix equiv-revc-unit-,$(REVC_UNIT_NAMES)): equiv-revc-unit-%:
	@echo "equiv-revc-units: $* from $(REVC_FILE_LIST) against $(REVC_REFERENCE_LIST)"
	@rm -rf $(REVC_UNIT_DIR)/$*
	@mkdir -p $(REVC_UNIT_DIR)/$*/ref $(REVC_UNIT_DIR)/$*/logs
	@echo "equiv-revc-units: $* stopped before its proofs" > $(REVC_UNIT_DIR)/$*/result.txt

# Write both references
	@for list in rtl revb; do \
		echo "equiv-revc-units: writing the $$list reference of $*"; \
		$(SYNTH_TOOL) ref --top $(call revc_unit_top,$*) $(revc_parameters_$*) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
			--findings $(REVC_UNIT_DIR)/$*/ref/$$list.findings --threads $(REVC_EQUIV_THREADS) \
			-o $(REVC_UNIT_DIR)/$*/ref/$$list.v -f $(REVC_UNIT_DIR)/lists/$$list/files.f \
			> $(REVC_UNIT_DIR)/$*/logs/ref_$$list.log 2>&1 || { cat $(REVC_UNIT_DIR)/$*/logs/ref_$$list.log; exit 1; }; \
	done

# Synthesize revision C's unit
# Without constraints the unit is built for area, which is enough for the
# proof. The register and polarity rules are those of the block.
	@echo "equiv-revc-units: synthesizing $*"
	@$(SYNTH_TOOL) --top $(call revc_unit_top,$*) $(revc_parameters_$*) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		$(foreach pattern,$(REVC_UNIT_DONT_USE),--dont-use '$(pattern)') --same-polarity --registers keep --separator / \
		--stages $(REVC_UNIT_DIR)/$*/stages --threads $(REVC_EQUIV_THREADS) -o $(REVC_UNIT_DIR)/$*/synth.v \
		-f $(REVC_UNIT_DIR)/lists/rtl/files.f > $(REVC_UNIT_DIR)/$*/logs/synth.log 2>&1 \
		|| { tail -20 $(REVC_UNIT_DIR)/$*/logs/synth.log; exit 1; }
	@grep -o 'FLOW-040.*registers' $(REVC_UNIT_DIR)/$*/logs/synth.log

# Set up both proofs
	@for proof in rtl revb; do \
		mkdir -p $(REVC_UNIT_DIR)/$*/$$proof/in; \
		cp $(REVC_UNIT_DIR)/$*/ref/$$proof.v $(REVC_UNIT_DIR)/$*/$$proof/in/ref.v; \
		cp $(REVC_UNIT_DIR)/$*/ref/$$proof.v.boxes $(REVC_UNIT_DIR)/$*/$$proof/in/ref.v.boxes; \
		cp -r $(REVC_UNIT_DIR)/$*/stages $(REVC_UNIT_DIR)/$*/$$proof/in/stages; \
	done
	@cp $(REVC_UNIT_DIR)/$*/synth.v $(REVC_UNIT_DIR)/$*/rtl/in/net.v
	$(call revc_job,$(call revc_unit_top,$*),$(revc_clocks_$*),$(revc_reset_$*),{scan_en: 0},$(REVC_UNIT_OPTIONS);$(REVC_UNIT_OPTIONS_$*),$(REVC_UNIT_BUDGET),$(REVC_UNIT_DIR)/$*/rtl/job.yaml)
	@if [ -n "$(filter $*,$(REVC_UNIT_NEW_SCAN_EN))" ]; then \
		perl -0777 -pe 's/,\s*scan_en(?=[\s,)])//; s/^(\s*)input(\s+scan_en\s*;)/$$1wire$$2\n$$1assign scan_en = 1\x27b0;/m' \
			$(REVC_UNIT_DIR)/$*/synth.v > $(REVC_UNIT_DIR)/$*/revb/in/net.v; \
	else cp $(REVC_UNIT_DIR)/$*/synth.v $(REVC_UNIT_DIR)/$*/revb/in/net.v; fi
	$(call revc_job,$(call revc_unit_top,$*),$(revc_clocks_$*),$(revc_reset_$*),$(if $(filter $*,$(REVC_UNIT_NEW_SCAN_EN)),,{scan_en: 0}),$(REVC_UNIT_OPTIONS);$(REVC_UNIT_OPTIONS_$*),$(REVC_UNIT_BUDGET),$(REVC_UNIT_DIR)/$*/revb/job.yaml)

# Run both proofs
# A proof that ends other than with exit 0, or that drops an instance, is
# recorded and fails the unit.
	@: > $(REVC_UNIT_DIR)/$*/result.txt; failed=0; \
	for proof in rtl revb; do \
		echo "equiv-revc-units: proving $* against its $$proof reference"; \
		log=$(CURDIR)/$(REVC_UNIT_DIR)/$*/logs/equiv_$$proof.log; \
		( cd $$(realpath $(REVC_UNIT_DIR)/$*/$$proof) && SECONDS=0 && { $(RUN_EQUIV) job.yaml > $$log 2>&1; \
			echo "$$? $$SECONDS" > status; } ); \
		read status seconds < $(REVC_UNIT_DIR)/$*/$$proof/status; \
		if [ "$$status" = 0 ] && ! python3 -c 'import json, sys; \
			sys.exit(json.load(open(sys.argv[1]))["counted"]["instances_dropped"] != [0, 0])' \
			$(REVC_UNIT_DIR)/$*/$$proof/report.json; then echo "equiv-revc-units: $* dropped instances"; status=dropped; fi; \
		grep -E 'Verdict|Found difference' $$log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400; \
		echo "equiv-revc-units: $* against $$proof exit $$status after $$seconds s" | tee -a $(REVC_UNIT_DIR)/$*/result.txt; \
		[ "$$status" = 0 ] || failed=1; \
	done; exit $$failed
