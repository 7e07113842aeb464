# LAYOUT INPUTS
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/gme.v
LAYOUT_SDC     ?= constraints/gme_flow.sdc
LAYOUT_SDC_ALL  = $(wildcard constraints/*.sdc)
PICTURE_TOOL   ?= openroad

# Kit paths, unless the tool settings give them
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS       ?= fakeram7_256x256 fakeram_256x128 fakeram_256x64
MACRO_LEFS   ?= $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty by corner. SLVT is read for the later Vt swap, and barred from use until then.
LAYOUT_SLOW_LIBS ?= $(LIB_SS) $(LIB_SS_SLVT) $(MACRO_LIBS)
LAYOUT_FAST_LIBS ?= $(LIB_FF) $(LIB_FF_SLVT) $(MACRO_LIBS)

# OUTLINE
# The bounding box of the L, sized at RTL freeze so that routed cells fill 53% of what macros, halos
# and the notch leave (run 012_recovery for release 1.1, run 006 for 1.0). The feed points in
# signoff/gme.toml follow it.
DIE_WIDTH          ?= 222.75
DIE_HEIGHT         ?= 222.75
NOTCH_WIDTH_SHARE  ?= 0.40
NOTCH_HEIGHT_SHARE ?= 0.35
CORE_MARGIN        ?= 1.08
# Macro places and the south pins' stretch, as rules on the outline
FLOORPLAN_PLAN     ?= flow/plan_gme.tcl

# CELLS AND LAYERS
PLACE_SITE      ?= asap7sc7p5t
TAP_CELL        ?= TAPCELL_ASAP7_75t_L
SCAN_OUT_BUFFER ?= BUFx2_ASAP7_75t_L
# Flops, clock gates and the tree's buffers stay LVT through every repair: their RVT twins are barred.
DONT_USE_CELLS  ?= *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICGx*DC* \
                   DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                   BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R
# The kit's delay cells, which the bar on *xp* cells would take away, serve hold repair.
HOLD_CELLS      ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                   HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
SIGNAL_LAYERS   ?= M2-M7
CLOCK_LAYERS    ?= M4-M7

# PLACEMENT AND SCAN
PLACE_DENSITY     ?= 0.60
# Global placement without its own timing-driven buffering: repair_design after it buffers the same
# nets with 1,300 fewer cells and 170 um2 less, and setup came out 12 ps better (run 012_recovery).
PLACE_TIMING_DRIVEN ?= 0
SCAN_CHAINS       ?= 16
UTILIZATION_LIMIT ?= 53
SLVT_LIMIT        ?= 25

# CLOCK TREE, REPAIR AND FILL
CLOCK_ROOT_BUFFER ?= BUFx24_ASAP7_75t_L
CLOCK_BUFFERS     ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ARGS          ?= -max_skew 30
CLOCK_TRUNK_SPAN  ?= 50
SRAM_CLOCK_LEAD   ?= 30
SCAN_LEAF_BAND    ?= 20
SETUP_MARGIN      ?= 0
# Setup misses left after repair are mended by a Vt swap, up to this share of the cells in SLVT.
SLVT_SWAP_SHARE   ?= 20
HOLD_MARGIN       ?= 5
# A margin just under 0 on global routes would spare some 1,300 buffers that pad ends meeting hold
# narrowly, but the input ports then missed hold by 3.4 ps once extracted.
ROUTE_HOLD_MARGIN ?= 3
FILL_CELLS        ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_FILES         ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                     $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY   ?= fakeram.*
KLAYOUT           ?= klayout

LAYOUT_ENV = LAYOUT_DIR='$(LAYOUT_DIR)' NETLIST='$(LAYOUT_NETLIST)' SDC_FILE='$(LAYOUT_SDC)' \
  PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' SC_LEF_FILES='$(SC_LEFS)' SRAM_LEF_FILES='$(MACRO_LEFS)' \
  SLOW_LIB_FILES='$(LAYOUT_SLOW_LIBS)' FAST_LIB_FILES='$(LAYOUT_FAST_LIBS)' \
  DIE_WIDTH='$(DIE_WIDTH)' DIE_HEIGHT='$(DIE_HEIGHT)' NOTCH_WIDTH_SHARE='$(NOTCH_WIDTH_SHARE)' \
  NOTCH_HEIGHT_SHARE='$(NOTCH_HEIGHT_SHARE)' CORE_MARGIN='$(CORE_MARGIN)' FLOORPLAN_PLAN='$(FLOORPLAN_PLAN)' \
  PLACE_SITE='$(PLACE_SITE)' \
  TAP_CELL='$(TAP_CELL)' SCAN_OUT_BUFFER='$(SCAN_OUT_BUFFER)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  HOLD_CELLS='$(HOLD_CELLS)' SIGNAL_LAYERS='$(SIGNAL_LAYERS)' CLOCK_LAYERS='$(CLOCK_LAYERS)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' PLACE_TIMING_DRIVEN='$(PLACE_TIMING_DRIVEN)' SCAN_CHAINS='$(SCAN_CHAINS)' CLOCK_ROOT_BUFFER='$(CLOCK_ROOT_BUFFER)' \
  CLOCK_BUFFERS='$(CLOCK_BUFFERS)' CTS_ARGS='$(CTS_ARGS)' CLOCK_TRUNK_SPAN='$(CLOCK_TRUNK_SPAN)' \
  SRAM_CLOCK_LEAD='$(SRAM_CLOCK_LEAD)' \
  SCAN_LEAF_BAND='$(SCAN_LEAF_BAND)' SETUP_MARGIN='$(SETUP_MARGIN)' SLVT_SWAP_SHARE='$(SLVT_SWAP_SHARE)' \
  HOLD_MARGIN='$(HOLD_MARGIN)' ROUTE_HOLD_MARGIN='$(ROUTE_HOLD_MARGIN)' FILL_CELLS='$(FILL_CELLS)'

# STAGES
# Each stage reads the database of the one before. Its input files are summed into a stamp with the
# settings that it reads, and the stamp is rewritten only when one of these changes, so a stage reruns
# only on new content.
LAYOUT_VARS_common    = LAYOUT_SDC LAYOUT_SLOW_LIBS LAYOUT_FAST_LIBS DONT_USE_CELLS HOLD_CELLS DIE_WIDTH DIE_HEIGHT \
                        NOTCH_WIDTH_SHARE NOTCH_HEIGHT_SHARE CORE_MARGIN
LAYOUT_VARS_floorplan = LAYOUT_NETLIST TECH_LEF SC_LEFS MACRO_LEFS PLACE_SITE TAP_CELL FLOORPLAN_PLAN
LAYOUT_VARS_pdn       =
LAYOUT_VARS_place     = SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_TIMING_DRIVEN SCAN_CHAINS SCAN_OUT_BUFFER SETUP_MARGIN \
                        SLVT_SWAP_SHARE
LAYOUT_VARS_cts       = SIGNAL_LAYERS CLOCK_LAYERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS CTS_ARGS CLOCK_TRUNK_SPAN SRAM_CLOCK_LEAD \
                        SCAN_LEAF_BAND SCAN_OUT_BUFFER SETUP_MARGIN SLVT_SWAP_SHARE HOLD_MARGIN
LAYOUT_VARS_route     = SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN SLVT_SWAP_SHARE ROUTE_HOLD_MARGIN
LAYOUT_VARS_finish    = FILL_CELLS

LAYOUT_SOURCES = $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(LAYOUT_SDC_ALL) flow/setup.tcl
LAYOUT_INPUTS_floorplan = $(LAYOUT_NETLIST) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) flow/scan_swap.tcl $(FLOORPLAN_PLAN)
LAYOUT_INPUTS_pdn       = $(LAYOUT_DIR)/1_floorplan.odb
LAYOUT_INPUTS_place     = $(LAYOUT_DIR)/2_pdn.odb flow/scan_stitch.tcl
LAYOUT_INPUTS_cts       = $(LAYOUT_DIR)/3_place.odb flow/scan_stitch.tcl
LAYOUT_INPUTS_route     = $(LAYOUT_DIR)/4_cts.odb
LAYOUT_INPUTS_finish    = $(LAYOUT_DIR)/5_route.odb

define layout_stage
$(LAYOUT_DIR)/$(1)_$(2).stamp: $$(LAYOUT_SOURCES) $$(LAYOUT_INPUTS_$(2)) flow/$(2).tcl layout-force
	@mkdir -p $$(@D)
	@{ md5sum $$(filter-out layout-force,$$^); $$(foreach var,$$(LAYOUT_VARS_common) $$(LAYOUT_VARS_$(2)),echo '$$(var)=$$($$(var))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1)_$(2).odb: $(LAYOUT_DIR)/$(1)_$(2).stamp
	$$(if $$(PNR),,$$(error PNR is not set; tools/tools.mk defines it))
	@echo "layout: $(2) -> $$@ (log $(LAYOUT_DIR)/$(1)_$(2).log)"
	@$$(LAYOUT_ENV) $$(PNR) -log $(LAYOUT_DIR)/$(1)_$(2).log flow/$(2).tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }

$(LAYOUT_DIR)/$(1)_$(2).def: $(LAYOUT_DIR)/$(1)_$(2).odb
	@test -f $$@

.PHONY: $(2) redo-$(2)
$(2): $(LAYOUT_DIR)/$(1)_$(2).odb

redo-$(2):
	rm -f $(LAYOUT_DIR)/$(1)_$(2).odb
	$$(MAKE) $(2)
endef

$(eval $(call layout_stage,1,floorplan))
$(eval $(call layout_stage,2,pdn))
$(eval $(call layout_stage,3,place))
$(eval $(call layout_stage,4,cts))
$(eval $(call layout_stage,5,route))
$(eval $(call layout_stage,6,finish))

# PICTURES AND CHECKS
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	@echo "layout: picture -> $@"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$<' PICTURE_FILE='$@' $(LAYOUT_ENV) \
	  $(PICTURE_TOOL) -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/$*.png.log 2>&1 && test -s $@ \
	  || { tail -20 $(LAYOUT_DIR)/$*.png.log; rm -f $@; exit 1; }

place: $(LAYOUT_DIR)/3_place.png
finish: $(LAYOUT_DIR)/6_finish.png $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/6_finish.odb
	@test -f $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/6_finish.def flow/merge_gds.py $(GDS_FILES)
	@echo "layout: GDS -> $@"
	@$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
	  -rd def_file=$< -rd top_name=gme -rd gds_files='$(GDS_FILES)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$@ -r flow/merge_gds.py > $(LAYOUT_DIR)/final.gds.log 2>&1 && test -s $@ \
	  || { tail -20 $(LAYOUT_DIR)/final.gds.log; rm -f $@; exit 1; }

# The placed database is held to the floorplan in CI, the routed one at sign-off, together with the
# feed points of the supply.
FLOORPLAN_CHECK_ARGS ?= --settings flow/flow.mk --sources signoff/gme.toml
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --max-utilization $(UTILIZATION_LIMIT) $(FLOORPLAN_CHECK_ARGS)

.PHONY: check-floorplan check-floorplan-final layout-force
check-floorplan: $(LAYOUT_DIR)/3_place.def
	$(FLOORPLAN_CHECK) --def $<
	$(if $(REGION_CHECK),$(REGION_CHECK) --def $< --out $(LAYOUT_DIR)/regions_place.rpt)

# A layout on a fixed outline also holds utilization's lower end at the end (FLOORPLAN_FINAL_ARGS).
FLOORPLAN_FINAL_ARGS ?=

check-floorplan-final: $(LAYOUT_DIR)/final.def
	$(FLOORPLAN_CHECK) $(FLOORPLAN_FINAL_ARGS) --def $<
	$(if $(REGION_CHECK),$(REGION_CHECK) --def $< --out $(LAYOUT_DIR)/regions_final.rpt)

layout-force:

# Cells that the layout adds to the synthesized netlist, by kind
.PHONY: layout-cells
layout-cells: $(LAYOUT_DIR)/layout_cells.rpt

$(LAYOUT_DIR)/layout_cells.rpt: $(LAYOUT_DIR)/final.def $(LAYOUT_NETLIST) $(SC_LEFS) scripts/layout_cells.py
	python3 scripts/layout_cells.py --def $< --netlist $(LAYOUT_NETLIST) --lef $(SC_LEFS) --out $@

$(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb
	@test -f $@

# README PICTURE
# doc/layout.png (doc/layout_lc.png for the derivative) is generated and committed. This rule draws it again from the finished layout: the
# SRAMs, the cells coloured by unit and the ports, without routing. Its inputs are summed into a stamp
# as for the stages, so a DEF of the same content leaves the picture as it is.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH  ?= 720
PICTURE_INPUTS  = $(LAYOUT_DIR)/final.def $(SC_LEFS) $(MACRO_LEFS) flow/floorplan_picture.py

$(LAYOUT_DIR)/layout_png.stamp: $(PICTURE_INPUTS) layout-force
	@mkdir -p $(@D)
	@{ md5sum $(PICTURE_INPUTS); echo 'PICTURE_WIDTH=$(PICTURE_WIDTH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LAYOUT_PICTURE ?= doc/layout.png

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/layout_png.stamp
	@echo "layout: floorplan picture -> $@"
	@rm -f $@
	@$(PICTURE_PYTHON) flow/floorplan_picture.py --def $(LAYOUT_DIR)/final.def --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --width $(PICTURE_WIDTH) --out $@ > $(LAYOUT_DIR)/readme_png.log 2>&1 && test -s $@ \
	  || { tail -20 $(LAYOUT_DIR)/readme_png.log; rm -f $@; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, netlist and parasitics of the finished layout, the constraints of both modes, and a
# timing model at SS and at FF. Each session reads one corner's Liberty, except the one that writes the
# constraints. The parasitics come from OpenROAD, the other views from the router. The abstract is read
# back, the models are held to the block's own timing and the constraints to sign-off's figures before
# make views ends.
VIEWS_DIR  ?= build/views
VIEW_FILES  = $(addprefix $(VIEWS_DIR)/,gme.gds gme.lef gme.v gme.spef gme_func.sdc gme_shift.sdc gme_ss.lib gme_ff.lib)
VIEW_CHECKS = $(VIEWS_DIR)/lef_readback.rpt $(VIEWS_DIR)/model_check.rpt $(VIEWS_DIR)/handoff_check.rpt
VIEW_RUN    = LAYOUT_DIR='$(LAYOUT_DIR)' VIEWS_DIR='$(VIEWS_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)'

# The top routes over the macro only on M8 and above, so M1 to M7 and the layers below are blocked
# whole, less the notch and a clearance round each pin. The blockage counts as wide metal, which must
# keep 0.072 um from a minimum wire on M4 and M5; 0.1 um leaves that to a wire that ends on the pin.
VIEW_DRAWN_LAYERS  ?= M8 M9 Pad
VIEW_PIN_CLEARANCE ?= 0.1

.PHONY: views lef-readback model-check handoff-check release-views
views: $(VIEW_FILES) $(VIEW_CHECKS)
lef-readback: $(VIEWS_DIR)/lef_readback.rpt
model-check: $(VIEWS_DIR)/model_check.rpt
handoff-check: $(VIEWS_DIR)/handoff_check.rpt

$(VIEWS_DIR)/gme.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/gme.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(VIEWS_DIR)/gme.lef: $(LAYOUT_DIR)/6_finish.odb $(LAYOUT_DIR)/final.def flow/views.tcl scripts/clip_lef_notch.py \
  $(LAYOUT_SDC_ALL)
	@mkdir -p $(@D)
	@echo "views: abstract -> $@"
	@rm -f $@
	@$(VIEW_RUN) VIEW_STEP=abstract VIEW_NAME=gme VIEW_SDC=constraints/gme_func.sdc VIEW_LIB_FILES='$(LAYOUT_SLOW_LIBS)' \
	  $(PNR) -log $(VIEWS_DIR)/abstract.log flow/views.tcl > /dev/null && test -s $(VIEWS_DIR)/gme_cover.lef \
	  && test -s $(VIEWS_DIR)/gme_drawn.lef || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	python3 scripts/clip_lef_notch.py --def $(LAYOUT_DIR)/final.def --cover $(VIEWS_DIR)/gme_cover.lef \
	  --drawn $(VIEWS_DIR)/gme_drawn.lef --drawn-layers $(VIEW_DRAWN_LAYERS) --clearance $(VIEW_PIN_CLEARANCE) \
	  --out $@ || { rm -f $@; exit 1; }

# PARASITICS
# OpenROAD extracts the released parasitics from the finished DEF with the kit's rules file and the
# kit's layer and via resistances. On the release 1.0 layout this SPEF matched sign-off's line for
# line but for the date. The router's own extraction gave 10% more wire capacitance and put the worst
# setup at SS 9.8 ps short of sign-off's.
EXTRACT_TOOL      ?= openroad
EXTRACT_THREADS   ?= 4
EXTRACT_LIB_FILES ?= $(LIB_SS)
EXTRACT_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl

$(VIEWS_DIR)/gme.spef: $(LAYOUT_DIR)/final.def flow/extract.tcl $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(EXTRACT_RULES) \
  $(EXTRACT_LIB_FILES)
	@mkdir -p $(@D)
	@echo "views: parasitics -> $@ (log $(VIEWS_DIR)/extract.log)"
	@rm -f $@
	@TECH_LEF='$(TECH_LEF)' SC_LEF_FILES='$(SC_LEFS)' SRAM_LEF_FILES='$(MACRO_LEFS)' EXTRACT_LIB_FILES='$(EXTRACT_LIB_FILES)' \
	  PLATFORM_DIR='$(PLATFORM_DIR)' EXTRACT_DEF='$<' EXTRACT_SPEF='$@' \
	  $(EXTRACT_TOOL) -no_init -no_splash -exit -threads $(EXTRACT_THREADS) -log $(VIEWS_DIR)/extract.log flow/extract.tcl \
	  > /dev/null && test -s $@ || { tail -20 $(VIEWS_DIR)/extract.log; rm -f $@; exit 1; }

# The abstract is read by a fresh session with the kit's technology LEF alone and held to the DEF.
define lef_readback
	@echo "views: reading back $(1)"
	@rm -f $(2)
	@TECH_LEF='$(TECH_LEF)' READBACK_LEF='$(1)' READBACK_DUMP=$(2) \
	  $(PNR) -log $(2:.txt=.log) flow/lef_readback.tcl > /dev/null && test -s $(2) || { tail -20 $(2:.txt=.log); exit 1; }
	python3 scripts/check_lef_view.py --def $(LAYOUT_DIR)/final.def --lef $(1) --dump $(2) --macro gme \
	  --clearance $(VIEW_PIN_CLEARANCE) --report $(3)
endef

$(VIEWS_DIR)/lef_readback.rpt: $(VIEWS_DIR)/gme.lef $(TECH_LEF) $(LAYOUT_DIR)/final.def flow/lef_readback.tcl \
  scripts/check_lef_view.py
	$(call lef_readback,$<,$(VIEWS_DIR)/lef_readback.txt,$@)

# The same check on any abstract (make lef-readback-try LEF=FILE), to see it fail on a damaged copy.
# Its report goes to a folder of its own, so that of the views stands.
.PHONY: lef-readback-try
lef-readback-try: $(TECH_LEF) $(LAYOUT_DIR)/final.def
	$(if $(LEF),,$(error name the abstract with LEF=FILE))
	@mkdir -p $(VIEWS_DIR)/try
	$(call lef_readback,$(LEF),$(VIEWS_DIR)/try/lef_readback.txt,$(VIEWS_DIR)/try/lef_readback.rpt)

# CONSTRAINTS
# Each mode's constraints are written flat, the port budgets' reference register included, so that a
# top reads them without the project's files. A release names the source of each mode's constraints
# (VIEW_SDC_func, VIEW_SDC_shift), as its sign-off configuration does.
VIEW_SDC_func  ?= constraints/gme_func.sdc
VIEW_SDC_shift ?= constraints/gme_shift.sdc

$(VIEWS_DIR)/gme_%.sdc: $(LAYOUT_DIR)/6_finish.odb $(VIEWS_DIR)/gme.spef flow/views.tcl $(LAYOUT_SDC_ALL)
	@mkdir -p $(@D)
	@echo "views: $* constraints -> $@"
	@$(VIEW_RUN) VIEW_STEP=sdc VIEW_NAME=gme_$* VIEW_SDC=$(VIEW_SDC_$*) VIEW_LIB_FILES_ss='$(VIEW_LIBS_ss)' \
	  VIEW_LIB_FILES_ff='$(VIEW_LIBS_ff)' $(PNR) -log $(VIEWS_DIR)/sdc_$*.log flow/views.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(VIEWS_DIR)/sdc_$*.log; rm -f $@; exit 1; }
	@! grep -qi '$(notdir $(firstword $(PNR)))' $@ || { echo "views: $@ still names the router"; rm -f $@; exit 1; }

# TIMING MODELS
# The models' constraints: the functional mode's without the driving cells (VIEW_MODEL_SDC)
VIEW_MODEL_SDC ?= constraints/gme_views.sdc
VIEW_LIBS_ss = $(LIB_SS) $(LIB_SS_SLVT) $(MACRO_LIBS)
VIEW_LIBS_ff = $(LIB_FF) $(LIB_FF_SLVT) $(MACRO_LIBS)

$(VIEWS_DIR)/gme_ss.lib $(VIEWS_DIR)/gme_ff.lib: $(VIEWS_DIR)/gme_%.lib: $(VIEWS_DIR)/gme.spef flow/views.tcl $(LAYOUT_SDC_ALL)
	@echo "views: timing model at $* -> $@"
	@$(VIEW_RUN) VIEW_STEP=timing VIEW_NAME=gme_$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIB_FILES='$(VIEW_LIBS_$*)' \
	  $(PNR) -log $(VIEWS_DIR)/timing_$*.log flow/views.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; rm -f $@; exit 1; }

# Each corner is timed twice, in sessions of its own: the routed block with its parasitics, and the
# model alone in a top of one cell, both under the constraints that the model was written from.
# The model leaves rst_n untimed, since the constraints give it no input delay and the model drops
# the exceptions that time it in the block.
MODEL_CHECK_DIR       = $(VIEWS_DIR)/model_check
MODEL_CHECK_SDC      ?= $(VIEW_MODEL_SDC)
MODEL_CHECK_TOLERANCE ?= 1.0
MODEL_CHECK_UNTIMED   ?= rst_n
MODEL_CHECK_CORNERS   = ss ff

$(MODEL_CHECK_DIR)/gme_top.v: $(VIEWS_DIR)/gme.v scripts/model_check.py
	@mkdir -p $(@D)
	python3 scripts/model_check.py top --netlist $< --out $@

$(MODEL_CHECK_DIR)/block_%.txt: $(LAYOUT_DIR)/6_finish.odb $(VIEWS_DIR)/gme.spef flow/model_check.tcl $(LAYOUT_SDC_ALL)
	@mkdir -p $(@D)
	@echo "model-check: block at $* -> $@"
	@rm -f $@
	@$(VIEW_RUN) CHECK_SIDE=block CHECK_SDC=$(MODEL_CHECK_SDC) CHECK_LIB_FILES='$(VIEW_LIBS_$*)' CHECK_REPORT=$@ \
	  $(PNR) -log $(MODEL_CHECK_DIR)/block_$*.log flow/model_check.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(MODEL_CHECK_DIR)/block_$*.log; rm -f $@; exit 1; }

$(MODEL_CHECK_DIR)/model_%.txt: $(VIEWS_DIR)/gme_%.lib $(MODEL_CHECK_DIR)/gme_top.v flow/model_check.tcl $(LAYOUT_SDC_ALL)
	@echo "model-check: model at $* -> $@"
	@rm -f $@
	@$(VIEW_RUN) CHECK_SIDE=model CHECK_SDC=$(MODEL_CHECK_SDC) CHECK_LIB_FILES=$< CHECK_TOP=$(MODEL_CHECK_DIR)/gme_top.v \
	  CHECK_REPORT=$@ $(PNR) -log $(MODEL_CHECK_DIR)/model_$*.log flow/model_check.tcl > /dev/null && test -s $@ \
	  || { tail -20 $(MODEL_CHECK_DIR)/model_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/model_check.rpt: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/block_$(corner).txt \
  $(MODEL_CHECK_DIR)/model_$(corner).txt) scripts/model_check.py
	python3 scripts/model_check.py report \
	  $(foreach corner,$(MODEL_CHECK_CORNERS),--corner $(corner) $(MODEL_CHECK_DIR)/block_$(corner).txt \
	  $(MODEL_CHECK_DIR)/model_$(corner).txt) --tolerance $(MODEL_CHECK_TOLERANCE) --untimed $(MODEL_CHECK_UNTIMED) \
	  --block-source '$(LAYOUT_DIR)/6_finish.odb with $(VIEWS_DIR)/gme.spef' \
	  --model-source '$(VIEWS_DIR)/gme_{corner}.lib in a top of one cell' --out $@

# CONSTRAINTS AGAINST SIGN-OFF
# Each mode is timed at SS and FF, each in a fresh session that reads only the released netlist,
# parasitics and constraints with that corner's Liberty, as a top does. Its worst setup and hold slack
# must agree with sign-off's figures for the same layout, which make signoff has written before the
# views. The sessions leave out the router's own delay terms that sign-off's timer lacks.
HANDOFF_CHECK_DIR       = $(VIEWS_DIR)/handoff_check
HANDOFF_SIGNOFF_REPORT ?= build/signoff/gme/report.json
HANDOFF_TOLERANCE      ?= 1.0
HANDOFF_MODES           = func shift
HANDOFF_CORNERS         = ss ff
HANDOFF_INPUTS          = $(VIEWS_DIR)/gme.v flow/handoff_check.tcl $(PNR_PLAIN_TIMING)

# $(call handoff_session,SDC,SPEF,MODE,CORNER,REPORT)
define handoff_session
	@mkdir -p $(dir $(5))
	@echo "handoff-check: $(3) at $(4) -> $(5)"
	@rm -f $(5)
	@CHECK_TIMER_SETTINGS=$(PNR_PLAIN_TIMING) CHECK_LIB_FILES='$(VIEW_LIBS_$(4))' CHECK_NETLIST=$(VIEWS_DIR)/gme.v \
	  CHECK_SPEF=$(2) CHECK_SDC=$(1) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_REPORT=$(5) \
	  $(PNR) -log $(5:.txt=.log) flow/handoff_check.tcl > /dev/null && test -s $(5) \
	  || { tail -20 $(5:.txt=.log); rm -f $(5); exit 1; }
endef

# $(call handoff_report,SESSIONS,MODES,REPORT)
define handoff_report
	python3 scripts/handoff_check.py $(1) --modes $(2) --corners $(HANDOFF_CORNERS) \
	  --signoff $(HANDOFF_SIGNOFF_REPORT) --def $(LAYOUT_DIR)/final.def --tolerance $(HANDOFF_TOLERANCE) --out $(3)
endef

HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_CHECK_DIR)/$(mode)_$(corner).txt))
handoff_mode     = $(word 1,$(subst _, ,$*))
handoff_corner   = $(word 2,$(subst _, ,$*))

$(HANDOFF_CHECK_DIR)/%.txt: $(VIEWS_DIR)/gme_func.sdc $(VIEWS_DIR)/gme_shift.sdc $(VIEWS_DIR)/gme.spef $(HANDOFF_INPUTS)
	$(call handoff_session,$(VIEWS_DIR)/gme_$(handoff_mode).sdc,$(VIEWS_DIR)/gme.spef,$(handoff_mode),$(handoff_corner),$@)

# The sign-off's report is read whether or not it is there, so that a missing one fails the check.
$(VIEWS_DIR)/handoff_check.rpt: $(HANDOFF_SESSIONS) scripts/handoff_check.py $(LAYOUT_DIR)/final.def \
  $(wildcard $(HANDOFF_SIGNOFF_REPORT))
	$(call handoff_report,$(HANDOFF_SESSIONS),$(HANDOFF_MODES),$@)

# The same check on the constraints of one mode (make handoff-check-try SDC=FILE SDC_MODE=func), to see
# it fail on a damaged copy, and with other parasitics if SPEF=FILE is given. Its sessions and report go
# to a folder of their own.
HANDOFF_TRY_DIR      = $(VIEWS_DIR)/try/handoff_check
HANDOFF_TRY_SESSIONS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TRY_DIR)/$(SDC_MODE)_$(corner).txt)
SDC_MODE            ?= func
SPEF                ?= $(VIEWS_DIR)/gme.spef

.PHONY: handoff-check-try
handoff-check-try: $(HANDOFF_INPUTS) $(SPEF) scripts/handoff_check.py $(LAYOUT_DIR)/final.def
	$(if $(SDC),,$(error name the constraints with SDC=FILE))
	$(call handoff_session,$(SDC),$(SPEF),$(SDC_MODE),ss,$(HANDOFF_TRY_DIR)/$(SDC_MODE)_ss.txt)
	$(call handoff_session,$(SDC),$(SPEF),$(SDC_MODE),ff,$(HANDOFF_TRY_DIR)/$(SDC_MODE)_ff.txt)
	$(call handoff_report,$(HANDOFF_TRY_SESSIONS),$(SDC_MODE),$(HANDOFF_TRY_DIR)/handoff_check.rpt)

# RELEASED VIEWS
# make release-views writes the LEF, both timing models and the flat constraints of both modes for
# release into build/release, the LEF once the read-back and the models once the model check have
# passed. The writer's comment on the first line names the router,
# so it is replaced by one that names this target. make commit-views copies them to views/, where they
# are committed, and sign-off holds the committed copies equal to a fresh build.
RELEASE_DIR   ?= build/release
RELEASE_VIEWS  = $(addprefix $(RELEASE_DIR)/,gme.lef gme_ss.lib gme_ff.lib gme_func.sdc gme_shift.sdc)
# The views that sign-off holds equal to the committed ones (a derivative names its own)
SIGNOFF_VIEWS ?= $(RELEASE_VIEWS)
RELEASE_NOTE   = Generated by make release-views from the finished layout; do not edit.

.PHONY: commit-views
release-views: $(RELEASE_VIEWS)

commit-views: $(RELEASE_VIEWS)
	$(if $(LAYOUT_VARIANT),$(error commit-views is the frozen design's; a derivative commits its own (make lc-commit-views)))
	@mkdir -p views
	cp $(RELEASE_VIEWS) views/

$(RELEASE_DIR)/gme.lef: $(VIEWS_DIR)/gme.lef $(VIEWS_DIR)/lef_readback.rpt
	@mkdir -p $(@D)
	{ echo '# $(RELEASE_NOTE)'; sed '1{/^#/d}' $<; } > $@
	@! grep -qi '$(notdir $(firstword $(PNR)))' $@ || { echo "release-views: $@ still names the router"; rm -f $@; exit 1; }

$(RELEASE_DIR)/gme_%.lib: $(VIEWS_DIR)/gme_%.lib $(VIEWS_DIR)/model_check.rpt
	@mkdir -p $(@D)
	{ echo '/* $(RELEASE_NOTE) */'; sed '1{/^\/\*.*\*\/$$/d}' $<; } > $@
	@! grep -qi '$(notdir $(firstword $(PNR)))' $@ || { echo "release-views: $@ still names the router"; rm -f $@; exit 1; }

# The constraints are written with a note of their own that names the target. Their check against
# sign-off's figures needs a sign-off of the layout, which reads the released views, so it follows
# in make views rather than here.
$(RELEASE_DIR)/gme_%.sdc: $(VIEWS_DIR)/gme_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# SETUP PATHS BY CLASS
# Every endpoint within PATHS_WINDOW ps of failing setup at SS in functional mode, timed by OpenROAD with
# sign-off's parasitics of the same layout, and sorted into the classes of the plan's timing budget.
# The layout and the parasitics must exist: the target builds neither, and runs anew each time, so that
# PATHS_DEF and PATHS_SPEF may name another run's files.
PATHS_TOOL   ?= openroad
PATHS_DIR    ?= build/timing_paths
PATHS_DEF    ?= $(LAYOUT_DIR)/final.def
PATHS_SPEF   ?= build/signoff/gme/parasitics/SS.spef
PATHS_SDC    ?= constraints/gme_func.sdc
PATHS_WINDOW ?= 60
PATHS_SETUP_UNCERTAINTY = $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\) .*/\1/p' constraints/gme_clock.sdc)

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(PATHS_DIR)
	@test -s $(PATHS_DEF) && test -s $(PATHS_SPEF) || { echo "timing-classes: $(PATHS_DEF) or $(PATHS_SPEF) missing"; exit 1; }
	@test -n '$(PATHS_SETUP_UNCERTAINTY)' || { echo "timing-classes: no setup uncertainty in constraints/gme_clock.sdc"; exit 1; }
	@echo "timing-classes: endpoints within $(PATHS_WINDOW) ps -> $(PATHS_DIR)/paths.tsv (log $(PATHS_DIR)/paths.log)"
	@rm -f $(PATHS_DIR)/paths.tsv $(PATHS_DIR)/classes.rpt
	@PATHS_CORNER=SS PATHS_LIB_FILES='$(LAYOUT_SLOW_LIBS)' TECH_LEF='$(TECH_LEF)' SC_LEF_FILES='$(SC_LEFS)' \
	  SRAM_LEF_FILES='$(MACRO_LEFS)' PATHS_DEF='$(PATHS_DEF)' PATHS_SPEF='$(PATHS_SPEF)' PATHS_SDC='$(PATHS_SDC)' \
	  PATHS_SLACK_MAX='$(PATHS_WINDOW)' PATHS_SETUP_UNCERTAINTY='$(PATHS_SETUP_UNCERTAINTY)' \
	  PATHS_REPORT='$(PATHS_DIR)/paths.tsv' $(PATHS_TOOL) -no_init -no_splash -exit -threads 4 \
	  -log $(PATHS_DIR)/paths.log flow/timing_paths.tcl > /dev/null && test -s $(PATHS_DIR)/paths.tsv \
	  || { tail -20 $(PATHS_DIR)/paths.log; rm -f $(PATHS_DIR)/paths.tsv; exit 1; }
	python3 scripts/timing_classes.py $(PATHS_DIR)/paths.tsv --window $(PATHS_WINDOW) --out $(PATHS_DIR)/classes.rpt
