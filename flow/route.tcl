set ::clock_tree_built 1
set input_stage 4_cts
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# GLOBAL ROUTE
# Fewer tracks are offered low down, where cell pins crowd the layers. Without an overflow allowance
# the global router stops on any overflow, so detailed routing runs only on a clean global route.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $layout_dir/5_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
swap_vt_by_slack $::env(SLVT_SWAP_SHARE)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  unset_case_analysis [get_ports scan_en]
}
keep_clock_cells_lvt
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/5_route_drc.rpt

# New buffers take their supply pins from the global connections.
global_connect
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/5_route.spef
read_spef $layout_dir/5_route.spef
report_clock_latency
report_clock_skew
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  puts "$mode mode"
  if {$mode eq "func"} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 5 -format end
  }
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  unset_case_analysis [get_ports scan_en]
}
