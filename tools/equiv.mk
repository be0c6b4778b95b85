# Equivalence check

EQUIV_DIR = $(BUILD)/equiv
EQUIV_BUDGET ?= 1200
EQUIV_TARGETS := equiv-synth equiv-final
# Netlists proved without synthesis's stages as hints. A metal-only change
# adds spare cells to the routed netlist that the stages of the patched RTL's
# synthesis do not hold, and with them as hints the checker found no relation.
EQUIV_UNHINTED ?=
# Netlists proved from reset, with rst_n held low for four clocks. Revision
# B's routed netlist of release 1.2 found no relation between its registers
# from an arbitrary power-up, with or without hints, and is proved from reset.
EQUIV_FROM_RESET ?=

# Take the slow corner's Liberty in the order synthesis reads it
EQUIV_LIBERTY = $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files(slow) $$macro_libs]' | tclsh)

# Quote the Liberty files for the job
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))

# Prove both netlists
# The proofs run one after the other, so the check never takes more than
# THREADS threads, even under make -j.
.PHONY: equiv equiv-ref $(EQUIV_TARGETS)
.NOTPARALLEL: equiv
equiv: $(EQUIV_TARGETS)

# Write the reference from the RTL
# scan_out is tied low in the RTL and carries the chains in the layout, so it
# is left out of both designs.
equiv-ref:
	@echo "equiv: writing the reference at TAPS=$(TAPS)"
	@mkdir -p $(EQUIV_DIR) $(LOGS)
	sed -e 's|//.*||' -e '/^\s*$$/d' -e 's|^|$(RTL_ROOT)|' $(FILE_LIST) > $(EQUIV_DIR)/files.f
	$(SYNTH_TOOL) ref --top $(DESIGN) -G TAPS=$(TAPS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/ref.findings --threads $(THREADS) \
		-o $(EQUIV_DIR)/ref.v -f $(EQUIV_DIR)/files.f 2>&1 | tee $(LOGS)/equiv_ref.log

# Prove one netlist
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
$(EQUIV_TARGETS): equiv-%: equiv-ref
	@test -f $(BUILD)/$*.v || { echo "equiv: $(BUILD)/$*.v is missing, run make $* first"; exit 1; }
	@echo "equiv: proving $(BUILD)/$*.v"
	rm -rf $(EQUIV_DIR)/$*
	mkdir -p $(EQUIV_DIR)/$*/in
	cp $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/ref.v.boxes $(EQUIV_DIR)/$*/in/
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/$*/in/stages

# Drop scan_out from a copy of the netlist
	perl -0777 -pe 's/,\s*scan_out(?=[\s,)])//; s/^(\s*)output(\s.*?\bscan_out\s*;)/$$1wire$$2/m' \
		$(BUILD)/$*.v > $(EQUIV_DIR)/$*/in/net.v

# Fill in the job
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(if $(filter $*,$(EQUIV_UNHINTED)),-e '/^hints:/d') \
		$(if $(filter $*,$(EQUIV_FROM_RESET)),-e 's/^@RESET@$$/reset: {rst_n: 0}\nreset_cycles: 4/',-e '/^@RESET@$$/d') \
		tools/equiv_job.yaml.in > $(EQUIV_DIR)/$*/job.yaml

# Run the checker
# Only exit 0 is a proof. A time-out or an undecided point ends as 2 and
# fails the target like a difference does.
	cd $$(realpath $(EQUIV_DIR)/$*) && { SECONDS=0; $(RUN_EQUIV) job.yaml 2>&1 | tee $(CURDIR)/$(LOGS)/equiv_$*.log; \
		status=$$?; echo "equiv: $*.v exit $$status after $$SECONDS s"; exit $$status; }

# Check the dropped instances
# The checker drops instances that it does not read. Every one of them must
# be a fill, decap or tap cell without pins, or the proof does not count.
	@dropped=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["counted"]["instances_dropped"][1])' \
		$(EQUIV_DIR)/$*/report.json); \
	pinless=$$(grep -cE '^\s*\w+\s+\S+\s*\(\s*\);' $(EQUIV_DIR)/$*/in/net.v); \
	echo "equiv: $$dropped instances dropped, $$pinless without pins"; \
	test "$$dropped" = "$$pinless"
