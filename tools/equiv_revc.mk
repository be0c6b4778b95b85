# Revision C equivalence check

REVC_FILE_LIST ?= revc/rtl/files.f
REVC_REFERENCE_LIST ?= $(REVB)/src/rtl/files.f
REVC_EQUIV_DIR ?= build/revc/equiv
REVC_EQUIV_THREADS ?= 4
REVC_EQUIV_BUDGET ?= 1200
REVC_RESET_CYCLES ?= 4
REVC_PROOFS := equiv-revc-rtl equiv-revc-revb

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
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
		-e "s|@THREADS@|$(REVC_EQUIV_THREADS)|" -e "s|@BUDGET@|$(REVC_EQUIV_BUDGET)|" \
		-e "s|@RESET_CYCLES@|$(REVC_RESET_CYCLES)|" tools/equiv_revc_job.yaml.in > $(REVC_EQUIV_DIR)/$*/job.yaml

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
