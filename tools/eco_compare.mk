# CYCLE COMPARISON WITH RELEASE 1.2
# The checkout's own RTL, which is release 1.2's, and the ECO's RTL both run the ECO's bench and cases in poppy, with
# eco/trace/gme_trace.sv bound into gme to log every output at every clock edge. With min_inliers at 0
# to 3 every run must log the same cycles. The min_inliers run must differ, because release 1.2
# ignores the field, so the comparison is seen to fail on every use.
ECO_SRC         ?= build/eco/src
ECO_COMPARE_DIR ?= build/eco_compare
ECO_DIFFER_RUNS := min_inliers
# Release 1.2's runs, and the ECO's new one
ECO_SAME_RUNS   := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_RUNS        := $(ECO_SAME_RUNS) $(ECO_DIFFER_RUNS)
ECO_PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO_TRACE_FILES := tb/cells/ICGx1_ASAP7_75t_L.sv eco/trace/sram_models.sv eco/trace/gme_trace.sv

.PHONY: eco-compare
eco-compare: $(ECO_COMPARE_DIR)/passed

$(ECO_COMPARE_DIR)/base/files.f: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	{ python3 eco/trace/file_list.py design.json .; \
	  printf '%s\n' $(ECO_TRACE_FILES) $(ECO_SRC)/tb/gme_tb.sv; } > $@

$(ECO_COMPARE_DIR)/eco/files.f: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	{ python3 eco/trace/file_list.py $(ECO_SRC)/design.json $(ECO_SRC); \
	  printf '%s\n' $(ECO_TRACE_FILES) $(ECO_SRC)/tb/gme_tb.sv; } > $@

# A run that ends in BENCH FAIL still leaves its trace, and the comparison reads both.
define eco_trace_rule
$(ECO_COMPARE_DIR)/$(1)/%.log: $(ECO_COMPARE_DIR)/$(1)/files.f
	$(SIM) sim -f $$< --top gme_tb --timescale 1ns/1ps --threads 2 --cache $(ECO_COMPARE_DIR)/$(1)/cache \
	  +test=$$* +period_ns=$(ECO_PERIOD_NS) > $$@.new 2>&1
	mv $$@.new $$@
endef
$(foreach version,base eco,$(eval $(call eco_trace_rule,$(version))))

$(ECO_COMPARE_DIR)/passed: eco/trace/compare_traces.py \
  $(foreach run,$(ECO_RUNS),$(ECO_COMPARE_DIR)/base/$(run).log $(ECO_COMPARE_DIR)/eco/$(run).log)
	@rm -f $@
	python3 eco/trace/compare_traces.py --dir $(ECO_COMPARE_DIR) --same $(ECO_SAME_RUNS) \
	  --differ $(ECO_DIFFER_RUNS) | tee $(ECO_COMPARE_DIR)/result.txt
	touch $@
