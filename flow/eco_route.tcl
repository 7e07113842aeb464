set ::clock_tree_built 1
set input_stage eco_1_patch
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# DETAILED ROUTE
# Only the touched nets lost their wires; the router goes on from the wires that are left.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/eco_2_route_drc.rpt
global_connect
write_db $layout_dir/eco_2_route.odb
write_def $layout_dir/eco_2_route.def
