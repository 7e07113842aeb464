# RELEASE 1.4: RELEASE 1.3'S FUNCTION LAID OUT ANEW ON RELEASE 1.2'S OUTLINE
# Settings of release 1.4, read ahead of everything else when make runs with LAYOUT_VARIANT=flow/variant_14.mk
# (the r14-% targets of flow/r14.mk do so). Outline, macro plan, pin plan, grid, feed points, clock tree and
# scan scripts are release 1.2's, so no outline setting is given here and the flow's defaults stand; these
# settings give release 1.4 its sources, build folders, sign-off configuration and checks.

# Sources: release 1.3's, the patched copy that make eco-src writes, with the ECO's design description
RTL_FILES   := $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XSIM_DESIGN := build/eco/design.json

# Synthesis: of the same sources with the same settings as the ECO's (make eco-synth), whose inputs hold
# nothing of the outline. Where the two stamps are byte-identical and the ECO's netlist is current, its
# results are taken (SYNTH_REUSE_DIR in the Makefile); otherwise release 1.4 synthesizes on its own.
SYNTH_DIR       := build/r14/synth
SYNTH_REUSE_DIR := build/eco/synth
LAYOUT_NETLIST  := build/r14/synth/gme.v

# Build folders and sign-off
LAYOUT_DIR     := build/r14/layout
EQCHECK_DIR    := build/r14/eqcheck
XSIM_DIR       := build/r14/xsim
SCAN_DIR       := build/r14/scan
SCAN_NETLIST   := build/r14/layout/final.v
PORT_SKEW_DEF  := build/r14/layout/final.def
PORT_SKEW_SPEF := build/r14/layout/5_route.spef
PORT_SKEW_DIR  := build/r14/scan/port_skew
VIEWS_DIR      := build/r14/views
RELEASE_DIR    := build/r14/release
PATHS_DIR      := build/r14/timing_paths
PATHS_SPEF     := build/signoff/gme-14/parasitics/SS.spef
CONFIG         := signoff/gme_14.toml
HANDOFF_SIGNOFF_REPORT := build/signoff/gme-14/report.json

# Utilization: the band of 52.5 to 53.5% of the plan's section on release 1.4. The upper end is held at
# placement and at the end, the lower end at the end only, since the tree, repair and hold buffers come
# after placement.
UTILIZATION_LIMIT     := 53.5
FLOORPLAN_CHECK_ARGS  := --settings flow/variant_14.mk flow/flow.mk --sources signoff/gme_14.toml
FLOORPLAN_FINAL_ARGS  := --min-utilization 52.5

# Release 1.4's own checks: the frozen design's, with the patched copy's proof, the abstract and models
# held to release 1.2's committed views, and the clock's insertion delay held to release 1.2's.
PROJECT_CHECKS := check-floorplan-final vt-share eqcheck scan-sim xsim port-skew eco-formal views abstract-check \
                  insertion-check insertion-check-try
RELEASE_STAGES :=
RELEASE_LOGS   :=
# Sign-off's [frozen] start, release 1.2's routed DEF, is made and its MD5 checked first (flow/r14.mk)
SIGNOFF_START  := start-check

# The layout picture
LAYOUT_PICTURE := doc/layout_r14.png
