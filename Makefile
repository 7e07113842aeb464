SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# A derivative's settings (flow/variant_lc.mk) come first, so that they stand before every default
ifdef LAYOUT_VARIANT
include $(LAYOUT_VARIANT)
endif
include tools/tools.mk
-include flow/flow.mk

TOP     := gme
H_LANES ?= 2
CONFIG  ?= signoff/gme.toml
SIGNOFF := signoff

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/gme_flow.sdc

LAYOUT_DIR    ?= build/layout
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
PLACED_DEF    ?= $(LAYOUT_DIR)/3_place.def
EARLY_INPUT   ?= $(PLACED_DEF)

EQCHECK_DIR     ?= build/eqcheck
EQCHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))
EQCHECK_LIBS    := $(LIB_SS) $(LIB_SS_SLVT) $(MACRO_LIBS)
PHYSICAL_CELLS  := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

.PHONY: power-889 all synth synth-settings synth-units synth-lanes layout test formal early eqcheck signoff signoff-run vt-share tools-check macro-libs clean FORCE
all: synth

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so edits that leave the content alone
# (checkouts, touches) rebuild nothing. Each make writes its own temporary file and renames it into place,
# so that two makes stamping the same inputs side by side (as CI's derivative and release 1.4 do for the
# patched sources) never remove each other's file.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); echo '$(2)'; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SRAM VIEWS
macro-libs: $(MACRO_LIBS)

$(KIT_COPY_DIR)/macro/%.lib: $(KIT_LIB_DIR)/%.lib scripts/strip_sram_power.py
	python3 scripts/strip_sram_power.py $< $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_KEEP_LIST) $(SDC_FILES) $(SYNTH_LIBS) $(TECH_LEF) $(SYNTH_LEFS)

$(SYNTH_DIR)/inputs.md5: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),top=$(TOP) H_LANES=$(H_LANES) threads=$(SYNTH_THREADS) by_module=$(SYNTH_BY_MODULE) $(SYNTH_SETTINGS))

# A build whose synthesis inputs may be another build's (SYNTH_REUSE_DIR) takes that build's results when
# the two stamps are byte-identical and the other netlist was made after its stamp; else it synthesizes.
SYNTH_REUSE_DIR ?=
SYNTH_REUSABLE   = [ -n '$(SYNTH_REUSE_DIR)' ] && cmp -s $(SYNTH_DIR)/inputs.md5 $(SYNTH_REUSE_DIR)/inputs.md5 \
                   && [ $(SYNTH_REUSE_DIR)/$(TOP).v -nt $(SYNTH_REUSE_DIR)/inputs.md5 ]

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@if $(SYNTH_REUSABLE); then \
	  echo "synthesis: the inputs equal those of $(SYNTH_REUSE_DIR), whose results are taken"; \
	  for entry in $(SYNTH_REUSE_DIR)/*; do \
	    name=$$(basename $$entry); [ $$name = inputs.md5 ] && continue; \
	    rm -rf $(SYNTH_DIR)/$$name; cp -r $$entry $(SYNTH_DIR)/$$name; \
	  done; \
	  cmp $(SYNTH_REUSE_DIR)/$(TOP).v $@ && touch $@; \
	else \
	  SYNTH_TOP=$(TOP) H_LANES=$(H_LANES) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_BY_MODULE=$(SYNTH_BY_MODULE) \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(SYNTH_LEFS)" $(SYNTH_SETTINGS) \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	fi
	@cat $(SYNTH_DIR)/$(TOP).stats

# Cells and registers by unit, from a build that keeps the modules for counting only
SYNTH_BY_MODULE ?= 0
UNITS_DIR       := build/synth_by_module

synth-units: $(UNITS_DIR)/units.rpt

$(UNITS_DIR)/units.rpt: $(SYNTH_INPUTS) scripts/synthesis_units.py
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(UNITS_DIR) SYNTH_BY_MODULE=1
	python3 scripts/synthesis_units.py $(UNITS_DIR)/cells_by_module.rpt --out $@
	@cat $@

# SYNTHESIS SETTINGS
# One synthesis a setting, counted and not laid out: release 1.0's settings first, then this release's,
# the same without the list of registers kept for the rtl check, then each of 1.0's settings relaxed
# alone. The register kinds come from the records of 1.0's settings and of the build without the list.
SETTINGS_DIR    := build/synth_settings
SETTINGS_BUILDS := release_1_0 current without_list policy_free polarity_free gates_8 gates_4 gates_cost
settings_release_1_0    := SYNTH_KEEP_ALL_REGISTERS=1
settings_current        :=
settings_without_list   := SYNTH_KEEP_LIST=
settings_policy_free    := SYNTH_KEEP_ALL_REGISTERS=0 SYNTH_KEEP_LIST= SYNTH_REGISTER_POLICY=free
settings_polarity_free  := SYNTH_KEEP_ALL_REGISTERS=1 SYNTH_SAME_POLARITY=0
settings_gates_8        := SYNTH_KEEP_ALL_REGISTERS=1 SYNTH_GATE_MIN_BITS=8
settings_gates_4        := SYNTH_KEEP_ALL_REGISTERS=1 SYNTH_GATE_MIN_BITS=4
settings_gates_cost     := SYNTH_KEEP_ALL_REGISTERS=1 SYNTH_GATE_MIN_BITS=0

.PHONY: synth-settings
synth-settings: $(SETTINGS_DIR)/settings.rpt $(SETTINGS_DIR)/register_kinds.rpt

$(SETTINGS_DIR)/%/$(TOP).v: $(SYNTH_INPUTS) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SETTINGS_DIR)/$* $(settings_$*)

$(SETTINGS_DIR)/settings.rpt: $(foreach build,$(SETTINGS_BUILDS),$(SETTINGS_DIR)/$(build)/$(TOP).v) scripts/synthesis_settings.py
	python3 scripts/synthesis_settings.py $(foreach build,$(SETTINGS_BUILDS),$(build)=$(SETTINGS_DIR)/$(build)) --out $@

$(SETTINGS_DIR)/register_kinds.rpt: $(SETTINGS_DIR)/release_1_0/$(TOP).v $(SETTINGS_DIR)/without_list/$(TOP).v \
  scripts/register_kinds.py
	python3 scripts/register_kinds.py --kept $(SETTINGS_DIR)/release_1_0/registers.tsv \
	  --relaxed $(SETTINGS_DIR)/without_list/registers.tsv --out $@

# One netlist for each lane count, one run at a time
synth-lanes:
	for lanes in 1 2 3; do $(MAKE) --no-print-directory synth H_LANES=$$lanes SYNTH_DIR=build/synth/lanes$$lanes; done

# EQUIVALENCE
# The netlist of the last flow stage against the RTL, in functional mode: scan_en is held low and
# scan_out, which the layout rewires, is taken off both designs.
eqcheck: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/inputs.md5: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQCHECK_RUN) $(EQCHECK_JOB) $(EQCHECK_LIBS) FORCE
	$(call content_stamp,$(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQCHECK_RUN) $(EQCHECK_JOB) $(EQCHECK_LIBS),H_LANES=$(H_LANES) budget=$(EQCHECK_BUDGET))

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.md5
	@rm -f $@
	python3 $(EQCHECK_RUN) --ref-command "$(SYNTH_REF)" --check-command "$(EQCHECK)" \
	  --template $(EQCHECK_JOB) --work $(EQCHECK_DIR)/job --top $(TOP) --parameter H_LANES=$(H_LANES) \
	  --netlist $(EQCHECK_NETLIST) --stages $(SYNTH_DIR)/stages \
	  $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out --hold scan_en --clock clk \
	  $(foreach cell,$(PHYSICAL_CELLS),--ignore $(cell)) \
	  --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET) $(RTL_FILES)
	cp $< $@

# FORMAL
# Properties bound into the warp sequencer show that two of its stall terms reach no port.
FORMAL_DIR := build/formal

formal: $(FORMAL_DIR)/warp_seq_reloads.passed

$(FORMAL_DIR)/warp_seq_reloads.passed: tb/formal/warp_seq_reloads.sby tb/formal/warp_seq_reloads.sv rtl/gme_warp_seq.sv \
  rtl/gme_pkg.sv
	@mkdir -p $(FORMAL_DIR)
	@rm -f $@
	sby -f --prefix $(FORMAL_DIR)/warp_seq_reloads $< > $(FORMAL_DIR)/warp_seq_reloads.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/warp_seq_reloads.log; exit 1; }
	grep -q PASS $(FORMAL_DIR)/warp_seq_reloads_prove/status && grep -q PASS $(FORMAL_DIR)/warp_seq_reloads_cover/status
	touch $@

# SIGN-OFF
test: $(MACRO_LIBS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_test

early: $(EARLY_INPUT) $(MACRO_LIBS)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT)

# Every result is rebuilt first. The project's own checks and the hand-off views follow whatever the
# verdict, and the target fails if any part failed or has no rule. The sign-off itself runs in a recipe
# of its own, so that make -n prints it rather than running it.
PROJECT_CHECKS  ?= check-floorplan-final vt-share eqcheck scan-sim xsim port-skew formal views
# The other releases, each with its own sign-off and checks: the ECO of release 1.3 on this layout
# (flow/eco.mk), the large-cache derivative of release 2.0 (flow/lc.mk), release 1.4 (flow/r14.mk) and
# release 1.5 (flow/r15.mk)
RELEASE_STAGES  ?= eco-signoff lc-signoff r14-signoff r15-signoff
RELEASE_LOGS    ?= $(ECO_SIGNOFF_LOG) $(LC_SIGNOFF_LOG) $(R14_SIGNOFF_LOG) $(R15_SIGNOFF_LOG)
SIGNOFF_FAILED  := $(LAYOUT_DIR)/signoff.failed
SIGNOFF_LOG     := $(LAYOUT_DIR)/signoff.log
# --record writes the run's main figures into runs/signoff.csv, which later runs are held to
SIGNOFF_FLAGS   ?=

# A layout held to another's by sign-off's [frozen] table first checks that start (SIGNOFF_START)
SIGNOFF_START   ?=

signoff-run: $(SYNTH_NETLIST) $(MACRO_LIBS) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v \
  $(SIGNOFF_VIEWS) $(SIGNOFF_START)
	@rm -f $(SIGNOFF_FAILED) $(SIGNOFF_LOG)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG) || touch $(SIGNOFF_FAILED)

signoff: signoff-run
	@failed=""; \
	if [ -e $(SIGNOFF_FAILED) ]; then failed=" sign-off"; fi; \
	for check in $(PROJECT_CHECKS) $(RELEASE_STAGES); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: sign-off and project checks ran, none failed; verdict: $$(grep '^SIGNOFF ' $(SIGNOFF_LOG))"; \
	for log in $(RELEASE_LOGS); do echo "signoff: $$log: $$(grep '^SIGNOFF ' $$log)"; done

# POWER AT 889 PS
# This layout's power with the functional clock at 889 ps, the period of release 1.1: sign-off's power
# check alone, in a folder of its own, with the functional constraints at that period.
POWER_889_DIR := build/signoff_power_889

power-889: $(SYNTH_NETLIST) $(MACRO_LIBS) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v
	$(SIGNOFF) run $(CONFIG) --only power -D func_sdc=constraints/gme_func_889.sdc \
	  -D 'power_workload=test=workload +period_ns=0.889' --out $(POWER_889_DIR)

# LAYOUT RESULTS
layout: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v

vt-share: $(LAYOUT_DIR)/final.def
	python3 scripts/vt_share.py $< --max-percent $(SLVT_LIMIT)

# TOOLS
tools-check:
	@missing=""; \
	for tool in $(SIGNOFF) $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQCHECK)) \
	  openroad $(KLAYOUT) sby; do \
	  if command -v $$tool > /dev/null; then echo "tools-check: $$tool at $$(command -v $$tool)"; \
	  else missing="$$missing $$tool"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: FAIL, not on PATH:$$missing" >&2; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(EQCHECK_DIR) $(KIT_COPY_DIR) $(LAYOUT_DIR)

# FUNCTIONAL ECO
include flow/eco.mk
include tools/eco_compare.mk
# LARGE-CACHE DERIVATIVE
include flow/lc.mk
# RELEASE 1.4
include flow/r14.mk
# RELEASE 1.5
include flow/r15.mk
