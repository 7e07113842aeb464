# FUNCTIONAL ECO
# The frozen design's routed database takes the change in eco/ without a new layout. The patch is applied
# to a copy of the sources, the copy is synthesized as the flow does, and the cones of the registers that
# the patch changes come into the routed database. Each step reads the database of the one before and
# reruns only when its inputs' content changes.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/min_inliers.patch
ECO_CHANGED    := eco/changed_registers.txt
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_SOURCES    := design.json rtl model tb tests doc/interface.rst
# The start is release 1.2's routed layout (run 015_release); any other DEF stops the ECO.
ECO_START_MD5  := 35467e01453c

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco eco-src eco-synth eco-patch eco-route eco-repair eco-finish

# PATCHED SOURCES
$(ECO_DIR)/src.md5: $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f) FORCE
	$(call content_stamp,$(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.md5 scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r design.json rtl model tb tests $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DIR)/design.json

eco-src: $(ECO_SRC)/design.json

# The patched sources are written together with the copy's design description
$(ECO_RTL): $(ECO_SRC)/design.json
	@test -f $@

# SYNTHESIS OF THE PATCHED COPY
# The flow's own synthesis rule, in a folder of its own; its stamp decides whether it runs.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# START
# The routed database of the frozen design, once its DEF is the one signed off
$(ECO_LAYOUT_DIR)/eco_0_start.odb: $(LAYOUT_DIR)/6_finish.odb $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	@sum=$$(md5sum $(LAYOUT_DIR)/final.def | cut -c1-12); \
	if [ "$$sum" != "$(ECO_START_MD5)" ]; then \
	  echo "eco: $(LAYOUT_DIR)/final.def has MD5 $$sum, not $(ECO_START_MD5) of the signed-off layout"; exit 1; fi
	cp $< $@

# CONES
$(ECO_DIR)/edits.tcl: $(LAYOUT_DIR)/final.v eco-synth $(ECO_CHANGED) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(LAYOUT_DIR)/final.v --new $(ECO_SYNTH_DIR)/$(TOP).v \
	  --old-registers $(SYNTH_DIR)/registers.tsv --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --changed $(ECO_CHANGED) --lef $(SC_LEFS) $(MACRO_LEFS) --liberty $(LIB_SS_LVT) $(LIB_SS_RVT) $(LIB_SS_SLVT) \
	  --tcl $@ --report $(ECO_DIR)/cones.rpt

# STEPS
# Repair after the incremental route aims at the worst setup slack that release 1.2 itself had at the same
# step in the router's own extraction (+12.3 ps, 8.6 ps under sign-off's), so that the new paths end no
# worse than the old ones.
ECO_SETUP_MARGIN ?= 12

ECO_ENV = $(subst LAYOUT_DIR='$(LAYOUT_DIR)',LAYOUT_DIR='$(ECO_LAYOUT_DIR)',$(LAYOUT_ENV)) ECO_DIR='$(ECO_DIR)' \
  ECO_EDITS='$(ECO_DIR)/edits.tcl' ECO_SETUP_MARGIN='$(ECO_SETUP_MARGIN)'
ECO_VARS = $(LAYOUT_VARS_common) SIGNAL_LAYERS CLOCK_LAYERS ECO_SETUP_MARGIN ROUTE_HOLD_MARGIN FILL_CELLS

ECO_INPUTS_patch  = $(ECO_LAYOUT_DIR)/eco_0_start.odb $(ECO_DIR)/edits.tcl
ECO_INPUTS_route  = $(ECO_LAYOUT_DIR)/eco_1_patch.odb
ECO_INPUTS_repair = $(ECO_LAYOUT_DIR)/eco_2_route.odb
ECO_INPUTS_finish = $(ECO_LAYOUT_DIR)/eco_3_repair.odb

define eco_step
$(ECO_LAYOUT_DIR)/eco_$(1)_$(2).stamp: $$(LAYOUT_SOURCES) $$(ECO_INPUTS_$(2)) flow/eco_$(2).tcl layout-force
	@mkdir -p $$(@D)
	@{ md5sum $$(filter-out layout-force,$$^); $$(foreach var,$$(ECO_VARS),echo '$$(var)=$$($$(var))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT_DIR)/eco_$(1)_$(2).odb: $(ECO_LAYOUT_DIR)/eco_$(1)_$(2).stamp
	@echo "eco: $(2) -> $$@ (log $(ECO_LAYOUT_DIR)/eco_$(1)_$(2).log)"
	@$$(ECO_ENV) $$(PNR) -log $(ECO_LAYOUT_DIR)/eco_$(1)_$(2).log flow/eco_$(2).tcl > /dev/null || \
	  { tail -20 $(ECO_LAYOUT_DIR)/eco_$(1)_$(2).log; rm -f $$@; exit 1; }

eco-$(2): $(ECO_LAYOUT_DIR)/eco_$(1)_$(2).odb
endef

$(eval $(call eco_step,1,patch))
$(eval $(call eco_step,2,route))
$(eval $(call eco_step,3,repair))
$(eval $(call eco_step,4,finish))

# RESULTS
$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/eco_4_finish.odb
	@test -f $@

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/eco_4_finish.odb flow/merge_gds.py $(GDS_FILES)
	@echo "eco: GDS -> $@"
	@$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
	  -rd def_file=$(ECO_LAYOUT_DIR)/eco_4_finish.def -rd top_name=gme -rd gds_files='$(GDS_FILES)' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ -r flow/merge_gds.py > $(ECO_LAYOUT_DIR)/final.gds.log 2>&1 \
	  && test -s $@ || { tail -20 $(ECO_LAYOUT_DIR)/final.gds.log; rm -f $@; exit 1; }

# Nets with other wires than at the start: those that the edits and the repair touched, and those that the
# router moved on its own
$(ECO_DIR)/moved_nets.rpt: $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def scripts/eco_moved_nets.py
	python3 scripts/eco_moved_nets.py --start $(LAYOUT_DIR)/final.def --final $(ECO_LAYOUT_DIR)/final.def \
	  --touched $(ECO_DIR)/touched_nets.txt $(ECO_DIR)/repaired_nets.txt --out $@

eco: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.gds $(ECO_DIR)/moved_nets.rpt

# PICTURE
$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.def flow/picture.tcl
	@echo "eco: picture -> $@"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE_FILE='$@' $(LAYOUT_ENV) \
	  $(PICTURE_TOOL) -gui -no_init flow/picture.tcl > $(ECO_LAYOUT_DIR)/final.png.log 2>&1 && test -s $@ \
	  || { tail -20 $(ECO_LAYOUT_DIR)/final.png.log; rm -f $@; exit 1; }

# CHECKS OF THE ECO LAYOUT
# The chains are checked and shifted on the patched database before routing and again at the end; the
# other checks are the frozen design's own, on the ECO's results.
.PHONY: eco-floorplan-patch eco-floorplan-final eco-scan-patch eco-scan-final eco-vt-share eco-eqcheck eco-xsim \
  eco-port-skew eco-formal

eco-floorplan-patch: $(ECO_LAYOUT_DIR)/eco_1_patch.odb
	$(FLOORPLAN_CHECK) --def $(ECO_LAYOUT_DIR)/eco_1_patch.def

eco-floorplan-final: $(ECO_LAYOUT_DIR)/final.def
	$(FLOORPLAN_CHECK) --def $<

eco-scan-patch: $(ECO_LAYOUT_DIR)/eco_1_patch.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_LAYOUT_DIR)/eco_1_patch.v SCAN_RUN_DIR=$(ECO_DIR)/scan/patch

eco-scan-final: $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< SCAN_RUN_DIR=$(ECO_DIR)/scan/final

eco-vt-share: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/vt_share.py $< --max-percent $(SLVT_LIMIT)

eco-eqcheck: $(ECO_LAYOUT_DIR)/final.v eco-synth
	$(MAKE) --no-print-directory eqcheck EQCHECK_DIR=$(ECO_DIR)/eqcheck EQCHECK_NETLIST=$< SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL)"

eco-xsim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xsim XSIM_DIR=$(ECO_DIR)/xsim XSIM_DESIGN=$(ECO_DIR)/design.json

eco-port-skew: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/eco_3_repair.odb
	$(MAKE) --no-print-directory port-skew PORT_SKEW_DEF=$< PORT_SKEW_SPEF=$(ECO_LAYOUT_DIR)/eco_3_repair.spef \
	  PORT_SKEW_DIR=$(ECO_DIR)/port_skew

# The warp sequencer's proof, on the patched copy's package and sequencer
ECO_FORMAL_DIR := $(ECO_DIR)/formal

eco-formal: $(ECO_FORMAL_DIR)/warp_seq_reloads.passed

$(ECO_FORMAL_DIR)/warp_seq_reloads.passed: tb/formal/warp_seq_reloads.sby tb/formal/warp_seq_reloads.sv $(ECO_SRC)/design.json
	@mkdir -p $(ECO_FORMAL_DIR)
	@rm -f $@
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $< > $(ECO_FORMAL_DIR)/warp_seq_reloads.sby
	sby -f --prefix $(ECO_FORMAL_DIR)/warp_seq_reloads $(ECO_FORMAL_DIR)/warp_seq_reloads.sby \
	  > $(ECO_FORMAL_DIR)/warp_seq_reloads.log 2>&1 || { tail -20 $(ECO_FORMAL_DIR)/warp_seq_reloads.log; exit 1; }
	grep -q PASS $(ECO_FORMAL_DIR)/warp_seq_reloads_prove/status && grep -q PASS $(ECO_FORMAL_DIR)/warp_seq_reloads_cover/status
	touch $@

# HAND-OFF VIEWS OF THE ECO
# The frozen design's view rules run on a folder that holds the ECO's finished database under the flow's
# names. The sub-make takes those files as they are (-o), so that it never lays the design out again; the
# folder is made anew whenever the finished database changes.
ECO_FINAL_DIR     := $(ECO_DIR)/final
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_RELEASE_DIR   := $(ECO_DIR)/release
ECO_SIGNOFF_REPORT = build/signoff/gme-eco/report.json
ECO_FINAL_FILES    = 6_finish.odb 6_finish.def final.def final.v final.gds
ECO_VIEW_MAKE      = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  RELEASE_DIR=$(ECO_RELEASE_DIR) HANDOFF_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) \
  $(foreach file,$(ECO_FINAL_FILES),-o $(ECO_FINAL_DIR)/$(file))

$(ECO_FINAL_DIR)/final.def: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.gds
	rm -rf $(ECO_FINAL_DIR) $(ECO_VIEWS_DIR) $(ECO_RELEASE_DIR)
	mkdir -p $(ECO_FINAL_DIR)
	ln -s ../layout/eco_4_finish.odb $(ECO_FINAL_DIR)/6_finish.odb
	ln -s ../layout/eco_4_finish.def $(ECO_FINAL_DIR)/6_finish.def
	ln -s ../layout/final.v $(ECO_FINAL_DIR)/final.v
	ln -s ../layout/final.gds $(ECO_FINAL_DIR)/final.gds
	cp $< $@

.PHONY: eco-release-views eco-views eco-commit-views
eco-release-views: eco-reference
	$(ECO_VIEW_MAKE) release-views

eco-views: eco-reference
	$(ECO_VIEW_MAKE) views

# PORT BUDGET REFERENCE
# The constraints are written in a session with both corners loaded, which picks one register near the
# mean arrival of both. Sign-off picks its own at each corner, and of registers with the same mean
# latency some arrive up to 2.6 ps earlier than others on the early edge, so the hand-off constraints
# missed sign-off's hold at SS by 1.95 ps. Before the views are timed, the written constraints are given
# the register whose early and late latency at SS and at FF lie nearest those of sign-off's picks, from
# one session for each corner.
ECO_REFERENCE_DIR       = $(ECO_VIEWS_DIR)/reference
ECO_REFERENCE_TARGETS   = eco/signoff_references.txt
ECO_REFERENCE_SDCS      = $(ECO_VIEWS_DIR)/gme_func.sdc $(ECO_VIEWS_DIR)/gme_shift.sdc
ECO_REFERENCE_LATENCIES = $(ECO_REFERENCE_DIR)/latency_ss.txt $(ECO_REFERENCE_DIR)/latency_ff.txt

.PHONY: eco-reference
eco-reference: $(ECO_FINAL_DIR)/final.def
	$(ECO_VIEW_MAKE) $(ECO_VIEWS_DIR)/gme.spef $(ECO_REFERENCE_SDCS)
	$(MAKE) --no-print-directory $(ECO_REFERENCE_DIR)/reference.rpt

$(ECO_REFERENCE_DIR)/latency_%.txt: $(ECO_FINAL_DIR)/6_finish.odb $(ECO_VIEWS_DIR)/gme.spef flow/eco_reference.tcl \
  $(LAYOUT_SDC_ALL) $(PNR_PLAIN_TIMING)
	@mkdir -p $(@D)
	@echo "eco-reference: register latencies at $* -> $@"
	@rm -f $@
	@REFERENCE_TIMER_SETTINGS=$(PNR_PLAIN_TIMING) REFERENCE_LIB_FILES='$(VIEW_LIBS_$*)' REFERENCE_CORNER=$* \
	  REFERENCE_DB=$(ECO_FINAL_DIR)/6_finish.odb REFERENCE_SPEF=$(ECO_VIEWS_DIR)/gme.spef \
	  REFERENCE_SDC=constraints/gme_func.sdc REFERENCE_REPORT=$@ \
	  $(PNR) -log $(@:.txt=.log) flow/eco_reference.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(ECO_REFERENCE_DIR)/reference.rpt: $(ECO_REFERENCE_LATENCIES) $(ECO_REFERENCE_TARGETS) scripts/eco_reference.py \
  $(ECO_REFERENCE_SDCS)
	python3 scripts/eco_reference.py $(ECO_REFERENCE_LATENCIES) --targets $(ECO_REFERENCE_TARGETS) \
	  --sdc $(ECO_REFERENCE_SDCS) --tolerance $(HANDOFF_TOLERANCE) --report $@

eco-commit-views: eco-release-views
	@mkdir -p views/eco
	cp $(addprefix $(ECO_RELEASE_DIR)/,gme.lef gme_ss.lib gme_ff.lib gme_func.sdc gme_shift.sdc) views/eco/

# ECO PICTURE
# doc/eco_layout.png is generated and committed: the ECO's routed layout with the cells that it added,
# removed, resized or moved against release 1.2 marked, and the wires of the nets it rerouted. As for the
# README picture, the inputs are summed into a stamp, so DEFs of the same content leave the picture as it is.
ECO_PICTURE_INPUTS = $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def $(SC_LEFS) $(MACRO_LEFS) \
  flow/eco_picture.py flow/floorplan_picture.py

$(ECO_LAYOUT_DIR)/eco_layout_png.stamp: $(ECO_PICTURE_INPUTS) layout-force
	@mkdir -p $(@D)
	@{ md5sum $(ECO_PICTURE_INPUTS); echo 'PICTURE_WIDTH=$(PICTURE_WIDTH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

doc/eco_layout.png: $(ECO_LAYOUT_DIR)/eco_layout_png.stamp
	@echo "eco: layout picture -> $@"
	@rm -f $@
	@$(PICTURE_PYTHON) flow/eco_picture.py --start $(LAYOUT_DIR)/final.def --def $(ECO_LAYOUT_DIR)/final.def \
	  --start-label 'release 1.2' --lef $(SC_LEFS) $(MACRO_LEFS) --width $(PICTURE_WIDTH) --out $@ \
	  > $(ECO_LAYOUT_DIR)/eco_layout_png.log 2>&1 && test -s $@ \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco_layout_png.log; rm -f $@; exit 1; }

# SIGN-OFF OF THE ECO
# As make signoff does for the frozen design: the sign-off of the ECO's configuration, then every own check
# on the ECO, whatever the verdict.
ECO_CONFIG        := signoff/gme_eco.toml
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_LOG    = $(ECO_DIR)/signoff.log
ECO_SIGNOFF_FAILED = $(ECO_DIR)/signoff.failed
ECO_CHECKS        := eco-floorplan-patch eco-scan-patch eco-floorplan-final eco-scan-final eco-vt-share eco-eqcheck \
                     eco-xsim eco-port-skew eco-formal eco-compare eco-views

.PHONY: eco-signoff eco-signoff-run
eco-signoff-run: eco $(MACRO_LIBS) eco-release-views
	@rm -f $(ECO_SIGNOFF_FAILED) $(ECO_SIGNOFF_LOG)
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) 2>&1 | tee $(ECO_SIGNOFF_LOG) || touch $(ECO_SIGNOFF_FAILED)

eco-signoff: eco-signoff-run
	@failed=""; \
	if [ -e $(ECO_SIGNOFF_FAILED) ]; then failed=" sign-off"; fi; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "eco-signoff: sign-off and ECO checks ran, none failed; verdict: $$(grep '^SIGNOFF ' $(ECO_SIGNOFF_LOG))"

# TEST OF THE PATCHED SOURCES
# The lock, the design description and the bench of the ECO's configuration, on the patched copy alone
.PHONY: eco-test
eco-test: $(ECO_SRC)/design.json $(MACRO_LIBS)
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_test
