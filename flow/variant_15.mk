# RELEASE 1.5: RELEASE 1.4 WITH THE BANK-HOLD MENDS AND SCAN_EN TIMED, LAID OUT ANEW ON RELEASE 1.2'S OUTLINE
# Settings of release 1.5, read ahead of everything else when make runs with LAYOUT_VARIANT=flow/variant_15.mk
# (the r15-% targets of flow/r15.mk do so). Outline, macro plan, pin plan, grid, feed points, clock tree and
# scan scripts are release 1.2's, as for release 1.4, so the flow's defaults stand; these settings give
# release 1.5 its sources, build folders, sign-off configuration, shift-mode constraints and checks.

# Sources: release 1.3's patched copy with eco/bank_release.patch applied on top (make r15-src), with its
# own design description
RTL_FILES   := $(addprefix build/r15/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XSIM_DESIGN := build/r15/design.json

# Synthesis: the flow's, of the patched sources, in a folder of its own
SYNTH_DIR      := build/r15/synth
LAYOUT_NETLIST := build/r15/synth/gme.v

# Build folders and sign-off
LAYOUT_DIR     := build/r15/layout
EQCHECK_DIR    := build/r15/eqcheck
XSIM_DIR       := build/r15/xsim
SCAN_DIR       := build/r15/scan
SCAN_NETLIST   := build/r15/layout/final.v
PORT_SKEW_DEF  := build/r15/layout/final.def
PORT_SKEW_SPEF := build/r15/layout/5_route.spef
PORT_SKEW_DIR  := build/r15/scan/port_skew
VIEWS_DIR      := build/r15/views
RELEASE_DIR    := build/r15/release
PATHS_DIR      := build/r15/timing_paths
PATHS_SPEF     := build/signoff/gme-15/parasitics/SS.spef
CONFIG         := signoff/gme_15.toml
HANDOFF_SIGNOFF_REPORT := build/signoff/gme-15/report.json

# Shift mode with scan_en timed (constraints/gme_shift_timed.sdc), as in signoff/gme_15.toml, and timing
# models that carry scan_en's arcs (constraints/gme_views_timed.sdc)
VIEW_SDC_shift := constraints/gme_shift_timed.sdc
VIEW_MODEL_SDC := constraints/gme_views_timed.sdc

# Clock tree: release 1.2's mean insertion delay (296.7 ps at SS, 178.4 ps at FF) is the slot's, within
# 10 and 5 ps. With the flow's default tree settings this netlist got a tree one level deeper at the top
# than release 1.4's (path depth 8 to 9 against 6 to 9, the root's second level a BUFx12 where release
# 1.4 has a BUFx24) and 323.2 / 193.0 ps. At most 100 um between tree cells splits the trunk otherwise
# (depth 7 to 9) and brings the mean back inside (run 023_r15).
CTS_ARGS := -max_skew 30 -distance_between_buffers 100

# Utilization: release 1.4's band of 52.5 to 53.5% in the same slot (plan, Re-implementation of the
# standard macro (release 1.4)); the upper end held at placement and at the end, the lower end at the end.
UTILIZATION_LIMIT     := 53.5
FLOORPLAN_CHECK_ARGS  := --settings flow/variant_15.mk flow/flow.mk --sources signoff/gme_15.toml
FLOORPLAN_FINAL_ARGS  := --min-utilization 52.5

# Release 1.5's own checks: release 1.4's, with the proof, the reset simulation and the sequencer
# properties on release 1.5's sources.
PROJECT_CHECKS := check-floorplan-final vt-share eqcheck scan-sim xsim port-skew src-formal views abstract-check \
                  insertion-check insertion-check-try
RELEASE_STAGES :=
RELEASE_LOGS   :=
# Sign-off's [frozen] start, release 1.2's routed DEF, is made and its MD5 checked first (flow/r15.mk)
SIGNOFF_START  := start-check

# The layout picture
LAYOUT_PICTURE := doc/layout_r15.png
