# RELEASE 1.5
# make r15-TARGET makes TARGET with release 1.5's settings (flow/variant_15.mk): make r15-layout,
# r15-check-floorplan-final, r15-views and so on, each in release 1.5's own build folders.
R15_VARIANT     := flow/variant_15.mk
R15_MAKE         = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(R15_VARIANT)
R15_SIGNOFF_LOG := build/r15/layout/signoff.log

# SOURCES
# Release 1.5's sources are release 1.3's patched copy (make eco-src) with eco/bank_release.patch applied on
# top, in build/r15/src, and a design description that names them from the project's root. The stamp sums
# the patch with the ECO copy's own stamp, which sums the checkout's sources and the first patch.
R15_DIR   := build/r15
R15_SRC   := $(R15_DIR)/src
R15_PATCH := eco/bank_release.patch

.PHONY: r15-src
$(R15_DIR)/src.md5: $(ECO_DIR)/src.md5 $(R15_PATCH) FORCE
	$(call content_stamp,$(ECO_DIR)/src.md5 $(R15_PATCH),)

$(R15_SRC)/design.json: $(R15_DIR)/src.md5 $(ECO_SRC)/design.json scripts/eco_design.py
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r $(ECO_SRC)/. $(R15_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(R15_SRC) < $(R15_PATCH)
	python3 scripts/eco_design.py $(R15_SRC)/design.json --prefix $(R15_SRC) --out $(R15_DIR)/design.json

r15-src: $(R15_SRC)/design.json

# The model's self-checks and sign-off's bench on release 1.5's copy
.PHONY: r15-test
r15-test: r15-src $(MACRO_LIBS)
	python3 -m unittest discover -s $(R15_SRC)/model -p 'test_*.py'
	$(SIGNOFF) run signoff/gme_15.toml --only lock,design,bench --out build/signoff_r15_test

r15-%: r15-src FORCE
	$(R15_MAKE) $*

ifndef LAYOUT_VARIANT
doc/layout_r15.png: r15-src FORCE
	$(R15_MAKE) $@
endif

# Release 1.5's sources are read by release 1.5 and by release 2.0 (flow/variant_lc.mk)
ifneq ($(filter $(R15_VARIANT) $(LC_VARIANT),$(LAYOUT_VARIANT)),)
# The patched sources are written together with the copy's design description
$(RTL_FILES) $(XSIM_DESIGN): $(R15_SRC)/design.json
	@test -f $@

# SEQUENCER PROPERTIES ON RELEASE 1.5'S SOURCES
# In the folder beside the variant's synthesis (build/r15/formal, build/lc/formal)
SRC_FORMAL_DIR := $(patsubst %/synth,%/formal,$(SYNTH_DIR))

.PHONY: src-formal
src-formal: $(SRC_FORMAL_DIR)/warp_seq_reloads.passed

$(SRC_FORMAL_DIR)/warp_seq_reloads.passed: tb/formal/warp_seq_reloads.sby tb/formal/warp_seq_reloads.sv $(R15_SRC)/design.json
	@mkdir -p $(SRC_FORMAL_DIR)
	@rm -f $@
	sed 's|^rtl/|$(R15_SRC)/rtl/|' $< > $(SRC_FORMAL_DIR)/warp_seq_reloads.sby
	sby -f --prefix $(SRC_FORMAL_DIR)/warp_seq_reloads $(SRC_FORMAL_DIR)/warp_seq_reloads.sby \
	  > $(SRC_FORMAL_DIR)/warp_seq_reloads.log 2>&1 || { tail -20 $(SRC_FORMAL_DIR)/warp_seq_reloads.log; exit 1; }
	grep -q PASS $(SRC_FORMAL_DIR)/warp_seq_reloads_prove/status && grep -q PASS $(SRC_FORMAL_DIR)/warp_seq_reloads_cover/status
	touch $@
endif

ifeq ($(LAYOUT_VARIANT),$(R15_VARIANT))

# START
# As for release 1.4 (flow/r14.mk): sign-off's [frozen] table compares release 1.5 with release 1.2's routed
# DEF, which a make without the variant builds; its MD5 must be that of the signed-off layout (run
# 015_release).
R15_START_DEF := build/layout/final.def
R15_START_MD5 := 35467e01453c

.PHONY: start-check
start-check:
	$(MAKE) --no-print-directory LAYOUT_VARIANT= $(R15_START_DEF)
	@sum=$$(md5sum $(R15_START_DEF) | cut -c1-12); \
	if [ "$$sum" != "$(R15_START_MD5)" ]; then \
	  echo "start-check: $(R15_START_DEF) has MD5 $$sum, not $(R15_START_MD5) of release 1.2's signed-off layout"; exit 1; fi; \
	echo "start-check: $(R15_START_DEF) has MD5 $$sum, release 1.2's signed-off layout"

# PORT BUDGET REFERENCE
# As for release 1.4: the written constraints are given the register whose early and late latency at SS
# and at FF lie nearest those of sign-off's picks of this layout (flow/references_15.txt, written by make
# r15-signoff-references from a sign-off of this layout), each corner timed in a session of its own.
R15_REFERENCE_DIR       = $(VIEWS_DIR)/reference
R15_REFERENCE_TARGETS  := flow/references_15.txt
R15_REFERENCE_SDCS      = $(VIEWS_DIR)/gme_func.sdc $(VIEWS_DIR)/gme_shift.sdc
R15_REFERENCE_LATENCIES = $(R15_REFERENCE_DIR)/latency_ss.txt $(R15_REFERENCE_DIR)/latency_ff.txt

.PHONY: reference
reference: $(R15_REFERENCE_DIR)/reference.rpt

$(R15_REFERENCE_DIR)/latency_%.txt: $(LAYOUT_DIR)/6_finish.odb $(VIEWS_DIR)/gme.spef flow/eco_reference.tcl \
  $(LAYOUT_SDC_ALL) $(PNR_PLAIN_TIMING)
	@mkdir -p $(@D)
	@echo "reference: register latencies at $* -> $@"
	@rm -f $@
	@REFERENCE_TIMER_SETTINGS=$(PNR_PLAIN_TIMING) REFERENCE_LIB_FILES='$(VIEW_LIBS_$*)' REFERENCE_CORNER=$* \
	  REFERENCE_DB=$(LAYOUT_DIR)/6_finish.odb REFERENCE_SPEF=$(VIEWS_DIR)/gme.spef \
	  REFERENCE_SDC=constraints/gme_func.sdc REFERENCE_REPORT=$@ \
	  $(PNR) -log $(@:.txt=.log) flow/eco_reference.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(R15_REFERENCE_DIR)/reference.rpt: $(R15_REFERENCE_LATENCIES) $(R15_REFERENCE_TARGETS) scripts/eco_reference.py \
  $(R15_REFERENCE_SDCS)
	python3 scripts/eco_reference.py $(R15_REFERENCE_LATENCIES) --targets $(R15_REFERENCE_TARGETS) \
	  --sdc $(R15_REFERENCE_SDCS) --tolerance $(HANDOFF_TOLERANCE) --label reference --report $@

# The released constraints and the hand-off check read the constraints once the reference is written
$(RELEASE_DIR)/gme_func.sdc $(RELEASE_DIR)/gme_shift.sdc $(HANDOFF_SESSIONS): $(R15_REFERENCE_DIR)/reference.rpt

# ABSTRACT AND MODELS AGAINST THE SLOT
# As for release 1.4: the abstract must equal release 1.2's committed one in size, class, site and every
# pin, and both timing models must give release 1.2's pins and buses (scripts/check_abstract.py).
.PHONY: abstract-check
abstract-check: $(RELEASE_DIR)/gme.lef $(RELEASE_DIR)/gme_ss.lib $(RELEASE_DIR)/gme_ff.lib scripts/check_abstract.py
	python3 scripts/check_abstract.py --lef views/gme.lef $(RELEASE_DIR)/gme.lef \
	  --lib views/gme_ss.lib $(RELEASE_DIR)/gme_ss.lib --lib views/gme_ff.lib $(RELEASE_DIR)/gme_ff.lib \
	  --report $(RELEASE_DIR)/abstract_check.rpt

# CLOCK INSERTION DELAY
# As for release 1.4: the mean register insertion delay, from sign-off's parasitics of each corner, must lie
# within 10 ps at SS and 5 ps at FF of release 1.2's 296.7 and 178.4 ps; the same reports held to release
# 1.1's figures must fail.
R15_INSERTION_DIR       := build/r15/insertion
R15_INSERTION_SPEF      := build/signoff/gme-15/parasitics
R15_INSERTION_REFERENCE := ss=296.7:10 ff=178.4:5
R15_INSERTION_OLD       := ss=272.5:10 ff=167.3:5

.PHONY: insertion-check insertion-check-try
insertion-check: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory port-skew PORT_SKEW_CORNERS=ss PORT_SKEW_SPEF=$(R15_INSERTION_SPEF)/SS.spef \
	  PORT_SKEW_DIR=$(R15_INSERTION_DIR)
	$(MAKE) --no-print-directory port-skew PORT_SKEW_CORNERS=ff PORT_SKEW_SPEF=$(R15_INSERTION_SPEF)/FF.spef \
	  PORT_SKEW_DIR=$(R15_INSERTION_DIR)
	python3 scripts/insertion_check.py $(R15_INSERTION_DIR)/ss.rpt $(R15_INSERTION_DIR)/ff.rpt \
	  --reference $(R15_INSERTION_REFERENCE) --label "release 1.2's" --out $(R15_INSERTION_DIR)/insertion.rpt

insertion-check-try: $(R15_INSERTION_DIR)/ss.rpt $(R15_INSERTION_DIR)/ff.rpt
	@if python3 scripts/insertion_check.py $^ --reference $(R15_INSERTION_OLD) --label "release 1.1's" \
	  --out $(R15_INSERTION_DIR)/try.rpt; then echo "insertion-check-try: the check passed release 1.1's figures"; exit 1; fi
	@echo "insertion-check-try: PASS (the check fails against release 1.1's figures, as it must)"

# UTILIZATION'S LOWER END
# The final floorplan check with the band's lower end, run on the placed DEF, must fail.
.PHONY: utilization-try
utilization-try: $(LAYOUT_DIR)/3_place.def
	@mkdir -p $(LAYOUT_DIR)/try
	@if $(FLOORPLAN_CHECK) $(FLOORPLAN_FINAL_ARGS) --def $< > $(LAYOUT_DIR)/try/utilization.log 2>&1; then \
	  echo "utilization-try: the check passed the placed DEF"; exit 1; fi
	@grep '^FAIL  utilization' $(LAYOUT_DIR)/try/utilization.log
	@grep -q 'under the lower bound of 52.5%' $(LAYOUT_DIR)/try/utilization.log \
	  || { echo "utilization-try: no failure on the lower bound"; exit 1; }
	@echo "utilization-try: PASS (the final check fails on the placed figure, below the band)"

endif

# SIGN-OFF'S REFERENCES
# flow/references_15.txt from sign-off's effective constraints of release 1.5's layout, at SS and FF.
# R15_REFERENCE_SIGNOFF names the sign-off folder that is read (a whole run's, or that of a run of the
# timing check alone).
R15_REFERENCE_SIGNOFF ?= build/signoff/gme-15

.PHONY: r15-signoff-references
r15-signoff-references:
	python3 scripts/signoff_references.py $(R15_REFERENCE_SIGNOFF) --out flow/references_15.txt \
	  --note "sign-off's functional timing of release 1.5's layout (DEF MD5 $$(md5sum build/r15/layout/final.def | cut -c1-12))"

# SIGN-OFF
# The reference comes first, since the released constraints are written from it.
.PHONY: r15-signoff
r15-signoff: r15-src FORCE
	$(R15_MAKE) reference
	$(R15_MAKE) signoff

# The views for release, committed to views/r15/, where sign-off holds them equal to a fresh build
.PHONY: r15-commit-views
r15-commit-views: r15-src
	$(R15_MAKE) reference
	$(R15_MAKE) release-views
	@mkdir -p views/r15
	cp $(addprefix build/r15/release/,gme.lef gme_ss.lib gme_ff.lib gme_func.sdc gme_shift.sdc) views/r15/
