# FOUR-STATE RESET SIMULATION
# poppy starts every register unknown; the bench checks that no control output stays unknown once
# a 16-cycle reset has acted.
XSIM_DIR    ?= build/xsim
# The design whose RTL runs; the ECO names its patched copy
XSIM_DESIGN ?= design.json
XSIM_MODELS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v) tb/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: xsim
xsim: $(XSIM_DIR)/passed

$(XSIM_DIR)/files.f: $(XSIM_DESIGN) $(XSIM_MODELS) tb/gme_reset_x_tb.sv FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(XSIM_DESIGN)"))["files"]))'; \
	  printf '%s\n' $(XSIM_MODELS) tb/gme_reset_x_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XSIM_DIR)/passed: $(XSIM_DIR)/files.f $(shell cat $(XSIM_DIR)/files.f 2>/dev/null)
	@rm -f $@
	$(SIM) sim -f $< --top gme_reset_x_tb --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	  2>&1 | grep -v 'is used ahead of its declaration' | tee $(XSIM_DIR)/xsim.log
	grep -q '^X check passed' $(XSIM_DIR)/xsim.log
	touch $@
