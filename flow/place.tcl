set input_stage 2_pdn
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL PLACEMENT
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
# repair_design also builds the scan_en tree, whose thousands of SE loads break the slew and load limits.
buffer_ports
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# The layout's constraints leave scan_en free, so functional timing is repaired and read with it at 0.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
swap_vt_by_slack $::env(SLVT_SWAP_SHARE)

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# New buffers take their supply pins from the global connections.
global_connect

# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a net before the database moves on.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "place: [llength $unconnected] supply pins on no net, such as [lindex $unconnected 0]"
}
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]
