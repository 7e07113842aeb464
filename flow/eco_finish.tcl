set ::clock_tree_built 1
set input_stage eco_3_repair
source [file dirname [info script]]/setup.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $layout_dir/eco_4_finish.odb
write_def $layout_dir/eco_4_finish.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout_dir/final.v
file copy -force $layout_dir/eco_4_finish.def $layout_dir/final.def
