# LARGE-CACHE DERIVATIVE (release 2.0)
# Settings of the derivative gme_lc, read ahead of everything else when make runs with
# LAYOUT_VARIANT=flow/variant_lc.mk (the lc-% targets of flow/lc.mk do so). The flow's scripts and rules
# are the frozen design's; these settings give the derivative its own sources, outline, plan, build
# folders, sign-off configuration and checks. Each name here is set before the flow's own default.

# Sources: release 1.5's, release 1.3's patched copy with eco/bank_release.patch applied on top (make
# r15-src), with its own design description
RTL_FILES   := $(addprefix build/r15/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XSIM_DESIGN := build/r15/design.json

# Outline: a square of side S (LC_SIDE, from the sizing runs) with the notch at
# x 0.50 S to S and y 0.55 S to S
LC_SIDE            ?= 234.7
DIE_WIDTH          := $(LC_SIDE)
DIE_HEIGHT         := $(LC_SIDE)
NOTCH_WIDTH_SHARE  := 0.50
NOTCH_HEIGHT_SHARE := 0.45
FLOORPLAN_PLAN     := flow/plan_lc.tcl

# Build folders and sign-off
SYNTH_DIR      := build/lc/synth
# Synthesis of the same sources with the same settings as release 1.5's, whose inputs hold nothing of the
# outline: where the two stamps are byte-identical and release 1.5's netlist is current, its results are
# taken (SYNTH_REUSE_DIR in the Makefile); otherwise the derivative synthesizes on its own.
SYNTH_REUSE_DIR := build/r15/synth
LAYOUT_DIR     := build/lc/layout
LAYOUT_NETLIST := build/lc/synth/gme.v
EQCHECK_DIR    := build/lc/eqcheck
XSIM_DIR       := build/lc/xsim
SCAN_DIR       := build/lc/scan
SCAN_NETLIST   := build/lc/layout/final.v
PORT_SKEW_DEF  := build/lc/layout/final.def
PORT_SKEW_SPEF := build/lc/layout/5_route.spef
PORT_SKEW_DIR  := build/lc/scan/port_skew
VIEWS_DIR      := build/lc/views
RELEASE_DIR    := build/lc/release_gme
PATHS_DIR      := build/lc/timing_paths
PATHS_SPEF     := build/signoff/gme-lc/parasitics/SS.spef
CONFIG         := signoff/gme_lc.toml
HANDOFF_SIGNOFF_REPORT := build/signoff/gme-lc/report.json
FLOORPLAN_CHECK_ARGS   := --settings flow/variant_lc.mk flow/flow.mk --notch 0.50 0.45 \
                          --sources signoff/gme_lc.toml
# Placed cell area by region against free area, held to the plan's regions (scripts/region_table.py)
REGION_CHECK            = python3 scripts/region_table.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --notch 0.50 0.45 \
                          --split 0.40 --max-fill 70 --min-share 50 --check

# The derivative's own checks: the frozen design's, with the patched copy's proof and the views under the
# cell name gme_lc; no ECO or derivative of its own follows its sign-off.
PROJECT_CHECKS := check-floorplan-final vt-share eqcheck scan-sim xsim port-skew src-formal views renamed-views
RELEASE_STAGES :=
RELEASE_LOGS   :=
# The views that sign-off holds equal to the committed ones in views/lc/
SIGNOFF_VIEWS  := $(addprefix build/lc/release/,gme_lc.lef gme_lc_ss.lib gme_lc_ff.lib gme_lc_func.sdc gme_lc_shift.sdc)

# The layout picture
LAYOUT_PICTURE := doc/layout_lc.png
