# RELEASE 1.4
# make r14-TARGET makes TARGET with release 1.4's settings (flow/variant_14.mk): make r14-layout,
# r14-check-floorplan-final, r14-views and so on, each in release 1.4's own build folders.
R14_VARIANT     := flow/variant_14.mk
R14_MAKE         = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(R14_VARIANT)
R14_SIGNOFF_LOG := build/r14/layout/signoff.log

r14-%: eco-src FORCE
	$(R14_MAKE) $*

ifndef LAYOUT_VARIANT
doc/layout_r14.png: eco-src FORCE
	$(R14_MAKE) $@
endif

# START
# Sign-off's [frozen] table compares release 1.4 with release 1.2's routed DEF, which only the frozen
# design's own flow writes. Before release 1.4's sign-off, that DEF is made by a make without the variant
# and must have the MD5 of the signed-off layout (run 015_release), so that a changed shared script can't
# move both sides of the comparison.
R14_START_DEF := build/layout/final.def
R14_START_MD5 := 35467e01453c

ifeq ($(LAYOUT_VARIANT),$(R14_VARIANT))
.PHONY: start-check
start-check:
	$(MAKE) --no-print-directory LAYOUT_VARIANT= $(R14_START_DEF)
	@sum=$$(md5sum $(R14_START_DEF) | cut -c1-12); \
	if [ "$$sum" != "$(R14_START_MD5)" ]; then \
	  echo "start-check: $(R14_START_DEF) has MD5 $$sum, not $(R14_START_MD5) of release 1.2's signed-off layout"; exit 1; fi; \
	echo "start-check: $(R14_START_DEF) has MD5 $$sum, release 1.2's signed-off layout"

# PORT BUDGET REFERENCE
# As for the ECO (flow/eco.mk): the constraints are written in a session with both corners loaded, and
# sign-off picks its own reference register at each corner. Before the views are timed, the written
# constraints are given the register whose early and late latency at SS and at FF lie nearest those of
# sign-off's picks of this layout (flow/references_14.txt, written by make r14-signoff-references from a
# sign-off of this layout), each corner timed in a session of its own.
R14_REFERENCE_DIR       = $(VIEWS_DIR)/reference
R14_REFERENCE_TARGETS  := flow/references_14.txt
R14_REFERENCE_SDCS      = $(VIEWS_DIR)/gme_func.sdc $(VIEWS_DIR)/gme_shift.sdc
R14_REFERENCE_LATENCIES = $(R14_REFERENCE_DIR)/latency_ss.txt $(R14_REFERENCE_DIR)/latency_ff.txt

.PHONY: reference
reference: $(R14_REFERENCE_DIR)/reference.rpt

$(R14_REFERENCE_DIR)/latency_%.txt: $(LAYOUT_DIR)/6_finish.odb $(VIEWS_DIR)/gme.spef flow/eco_reference.tcl \
  $(LAYOUT_SDC_ALL) $(PNR_PLAIN_TIMING)
	@mkdir -p $(@D)
	@echo "reference: register latencies at $* -> $@"
	@rm -f $@
	@REFERENCE_TIMER_SETTINGS=$(PNR_PLAIN_TIMING) REFERENCE_LIB_FILES='$(VIEW_LIBS_$*)' REFERENCE_CORNER=$* \
	  REFERENCE_DB=$(LAYOUT_DIR)/6_finish.odb REFERENCE_SPEF=$(VIEWS_DIR)/gme.spef \
	  REFERENCE_SDC=constraints/gme_func.sdc REFERENCE_REPORT=$@ \
	  $(PNR) -log $(@:.txt=.log) flow/eco_reference.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(R14_REFERENCE_DIR)/reference.rpt: $(R14_REFERENCE_LATENCIES) $(R14_REFERENCE_TARGETS) scripts/eco_reference.py \
  $(R14_REFERENCE_SDCS)
	python3 scripts/eco_reference.py $(R14_REFERENCE_LATENCIES) --targets $(R14_REFERENCE_TARGETS) \
	  --sdc $(R14_REFERENCE_SDCS) --tolerance $(HANDOFF_TOLERANCE) --label reference --report $@

# The released constraints and the hand-off check read the constraints once the reference is written
$(RELEASE_DIR)/gme_func.sdc $(RELEASE_DIR)/gme_shift.sdc $(HANDOFF_SESSIONS): $(R14_REFERENCE_DIR)/reference.rpt

# ABSTRACT AND MODELS AGAINST THE SLOT
# Sign-off has no abstract check for a block. Release 1.4's abstract must equal release 1.2's committed
# one in size, class, site and every pin (name, direction, use, layer and shapes), and both timing models
# must give release 1.2's pins and buses (scripts/check_abstract.py).
R14_SLOT_LEF  := views/gme.lef
R14_SLOT_LIBS := views/gme_ss.lib views/gme_ff.lib

.PHONY: abstract-check
abstract-check: $(RELEASE_DIR)/gme.lef $(RELEASE_DIR)/gme_ss.lib $(RELEASE_DIR)/gme_ff.lib scripts/check_abstract.py
	python3 scripts/check_abstract.py --lef $(R14_SLOT_LEF) $(RELEASE_DIR)/gme.lef \
	  --lib views/gme_ss.lib $(RELEASE_DIR)/gme_ss.lib --lib views/gme_ff.lib $(RELEASE_DIR)/gme_ff.lib \
	  --report $(RELEASE_DIR)/abstract_check.rpt

# CLOCK INSERTION DELAY
# The chip's tree is balanced to release 1.2's mean register insertion delay, 296.7 ps at SS and 178.4 ps
# at FF: sign-off's figures, which the port-skew script gives again from sign-off's parasitics of each
# corner. Release 1.4's mean, measured the same way, must lie within 10 ps at SS and 5 ps at FF of them.
R14_INSERTION_DIR       := build/r14/insertion
R14_INSERTION_SPEF      := build/signoff/gme-14/parasitics
R14_INSERTION_REFERENCE := ss=296.7:10 ff=178.4:5
R14_INSERTION_OLD       := ss=272.5:10 ff=167.3:5

.PHONY: insertion-check insertion-check-try
insertion-check: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory port-skew PORT_SKEW_CORNERS=ss PORT_SKEW_SPEF=$(R14_INSERTION_SPEF)/SS.spef \
	  PORT_SKEW_DIR=$(R14_INSERTION_DIR)
	$(MAKE) --no-print-directory port-skew PORT_SKEW_CORNERS=ff PORT_SKEW_SPEF=$(R14_INSERTION_SPEF)/FF.spef \
	  PORT_SKEW_DIR=$(R14_INSERTION_DIR)
	python3 scripts/insertion_check.py $(R14_INSERTION_DIR)/ss.rpt $(R14_INSERTION_DIR)/ff.rpt \
	  --reference $(R14_INSERTION_REFERENCE) --label "release 1.2's" --out $(R14_INSERTION_DIR)/insertion.rpt

# UTILIZATION'S LOWER END
# The final floorplan check with release 1.4's band, run on the placed DEF, whose figure lies below the
# band since the tree, repair and hold buffers are not yet in: the check must fail on it.
.PHONY: utilization-try
utilization-try: $(LAYOUT_DIR)/3_place.def
	@mkdir -p $(LAYOUT_DIR)/try
	@if $(FLOORPLAN_CHECK) $(FLOORPLAN_FINAL_ARGS) --def $< > $(LAYOUT_DIR)/try/utilization.log 2>&1; then \
	  echo "utilization-try: the check passed the placed DEF"; exit 1; fi
	@grep '^FAIL  utilization' $(LAYOUT_DIR)/try/utilization.log
	@grep -q 'under the lower bound of 52.5%' $(LAYOUT_DIR)/try/utilization.log \
	  || { echo "utilization-try: no failure on the lower bound"; exit 1; }
	@echo "utilization-try: PASS (the final check fails on the placed figure, below the band)"

# The same reports held to release 1.1's figures (272.5 and 167.3 ps), which a tree built anew by the same
# scripts gave on this outline: the check must fail on them.
insertion-check-try: $(R14_INSERTION_DIR)/ss.rpt $(R14_INSERTION_DIR)/ff.rpt
	@if python3 scripts/insertion_check.py $^ --reference $(R14_INSERTION_OLD) --label "release 1.1's" \
	  --out $(R14_INSERTION_DIR)/try.rpt; then echo "insertion-check-try: the check passed release 1.1's figures"; exit 1; fi
	@echo "insertion-check-try: PASS (the check fails against release 1.1's figures, as it must)"
endif

# SIGN-OFF'S REFERENCES
# flow/references_14.txt from sign-off's effective constraints of release 1.4's layout, at SS and FF.
.PHONY: r14-signoff-references
r14-signoff-references:
	python3 scripts/signoff_references.py build/signoff/gme-14 --out flow/references_14.txt \
	  --note "sign-off's functional timing of release 1.4's layout (DEF MD5 $$(md5sum build/r14/layout/final.def | cut -c1-12))"

# SIGN-OFF
# The reference comes first, since the released constraints are written from it.
.PHONY: r14-signoff
r14-signoff: eco-src FORCE
	$(R14_MAKE) reference
	$(R14_MAKE) signoff

# The views for release, committed to views/r14/, where sign-off holds them equal to a fresh build
.PHONY: r14-commit-views
r14-commit-views: eco-src
	$(R14_MAKE) reference
	$(R14_MAKE) release-views
	@mkdir -p views/r14
	cp $(addprefix build/r14/release/,gme.lef gme_ss.lib gme_ff.lib gme_func.sdc gme_shift.sdc) views/r14/

# THE ABSTRACT CHECK ON DAMAGED COPIES
# The check must pass release 1.4's committed abstract and models against release 1.2's, and fail on a copy
# of the abstract with one signal pin (rst_n) moved 0.576 um along its edge and on a copy of the SS model
# with that pin renamed.
ABSTRACT_TRY_DIR := build/abstract_try

.PHONY: abstract-check-try
abstract-check-try: views/gme.lef views/gme_ss.lib views/gme_ff.lib views/r14/gme.lef views/r14/gme_ss.lib \
  views/r14/gme_ff.lib scripts/check_abstract.py
	@rm -rf $(ABSTRACT_TRY_DIR) && mkdir -p $(ABSTRACT_TRY_DIR)
	python3 scripts/check_abstract.py --lef views/gme.lef views/r14/gme.lef --lib views/gme_ss.lib views/r14/gme_ss.lib \
	  --lib views/gme_ff.lib views/r14/gme_ff.lib
	@awk '/^  PIN rst_n$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.576; $$5 += 0.576; $$0 = "        " $$0; pin = 0 } \
	  { print }' views/r14/gme.lef > $(ABSTRACT_TRY_DIR)/moved_pin.lef
	@sed 's/pin("rst_n")/pin("rst_x")/' views/r14/gme_ss.lib > $(ABSTRACT_TRY_DIR)/renamed_pin.lib
	@for copy in moved_pin.lef renamed_pin.lib; do \
	  ! cmp -s $(ABSTRACT_TRY_DIR)/$$copy views/r14/gme.$${copy##*.} || { echo "abstract-check-try: $$copy is unchanged"; exit 1; }; \
	done
	@if python3 scripts/check_abstract.py --lef views/gme.lef $(ABSTRACT_TRY_DIR)/moved_pin.lef \
	  --lib views/gme_ss.lib views/r14/gme_ss.lib; then echo "abstract-check-try: the check passed a moved pin"; exit 1; fi
	@if python3 scripts/check_abstract.py --lef views/gme.lef views/r14/gme.lef \
	  --lib views/gme_ss.lib $(ABSTRACT_TRY_DIR)/renamed_pin.lib; then echo "abstract-check-try: the check passed a renamed pin"; exit 1; fi
	@echo "abstract-check-try: PASS (release 1.4's views pass; a moved pin and a renamed pin fail)"
