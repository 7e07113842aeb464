# TOOLS
SYNTH_THREADS   := 8
PNR_THREADS     := 8
SIM_THREADS     := 4
EQCHECK_THREADS := 4

SYNTH   := gatesyn
PNR     := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM     := poppy
EQCHECK := eqcheck

# Reference netlist for the equivalence check, written by the synthesis tool
SYNTH_REF := $(SYNTH) ref --threads $(SYNTH_THREADS)

SYNTH_SCRIPT   := tools/synth.tcl

# Register and clock-gate settings read by the synthesis script (release 1.0 kept every register)
SYNTH_REGISTER_POLICY    ?= keep
SYNTH_KEEP_ALL_REGISTERS ?= 0
SYNTH_SAME_POLARITY      ?= 1
SYNTH_GATE_MIN_BITS      ?= 16
# Registers that the rtl check needs by name (scripts/keep_list.py writes the list from its report)
SYNTH_KEEP_LIST          ?= tools/rtl_check_keep.txt
SYNTH_SETTINGS = SYNTH_REGISTER_POLICY=$(SYNTH_REGISTER_POLICY) SYNTH_KEEP_ALL_REGISTERS=$(SYNTH_KEEP_ALL_REGISTERS) \
  SYNTH_SAME_POLARITY=$(SYNTH_SAME_POLARITY) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
  SYNTH_KEEP_LIST=$(SYNTH_KEEP_LIST)
EQCHECK_RUN    := tools/eqcheck_run.py
EQCHECK_JOB    := tools/eqcheck_job.yaml.in
EQCHECK_BUDGET := 3600

# Timer settings for sessions that are held to sign-off's figures
PNR_PLAIN_TIMING := tools/plain_timing.tcl

# KIT
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR   := $(PLATFORM_DIR)/lef
KIT_COPY_DIR  := build/kit

TECH_LEF      := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF_LVT    := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
SC_LEF_RVT    := $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
SC_LEF_SLVT   := $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SC_LEFS       := $(SC_LEF_LVT) $(SC_LEF_RVT) $(SC_LEF_SLVT)

# Cell Liberty by Vt and corner: $(call kit_libs,LVT,SS)
kit_lib_AO     := 211120.lib.gz
kit_lib_INVBUF := 220122.lib.gz
kit_lib_OA     := 211120.lib.gz
kit_lib_SEQ    := 220123.lib
kit_lib_SIMPLE := 211120.lib.gz
kit_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_$(kit_lib_$(group)))

LIB_SS_LVT   := $(call kit_libs,LVT,SS)
LIB_SS_RVT   := $(call kit_libs,RVT,SS)
LIB_SS_SLVT  := $(call kit_libs,SLVT,SS)
LIB_TT_LVT   := $(call kit_libs,LVT,TT)
LIB_TT_RVT   := $(call kit_libs,RVT,TT)
LIB_TT_SLVT  := $(call kit_libs,SLVT,TT)
LIB_FF_LVT   := $(call kit_libs,LVT,FF)
LIB_FF_RVT   := $(call kit_libs,RVT,FF)
LIB_FF_SLVT  := $(call kit_libs,SLVT,FF)

LIB_SS := $(LIB_SS_LVT) $(LIB_SS_RVT)
LIB_TT := $(LIB_TT_LVT) $(LIB_TT_RVT)
LIB_FF := $(LIB_FF_LVT) $(LIB_FF_RVT)

# Unzipped run-time copies, for tools that read no gzip
kit_plain = $(patsubst $(KIT_LIB_DIR)/%.lib.gz,$(KIT_COPY_DIR)/lib/%.lib,$(1))

$(KIT_COPY_DIR)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# MACROS
MACROS         := fakeram7_256x256 fakeram_256x128 fakeram_256x64
MACRO_LEFS     := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
MACRO_KIT_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LIBS     := $(foreach macro,$(MACROS),$(KIT_COPY_DIR)/macro/$(macro).lib)
MACRO_MODELS   := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/verilog/$(macro).sv $(PLATFORM_DIR)/verilog/$(macro).v)))

# Synthesis reads the slow corner, LVT first so that its units hold, macros last
SYNTH_LIBS := $(LIB_SS_LVT) $(LIB_SS_RVT) $(MACRO_LIBS)
SYNTH_LEFS := $(SC_LEF_LVT) $(SC_LEF_RVT) $(MACRO_LEFS)
include tools/sim.mk
include tools/scan.mk
-include flow/scan.mk
