set started [clock milliseconds]

set top      $::env(SYNTH_TOP)
set h_lanes  $::env(H_LANES)
set out_dir  $::env(SYNTH_OUT_DIR)
set netlist  $::env(SYNTH_NETLIST)
set sdc_file $::env(SYNTH_SDC)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# Flops and clock gates are LVT. DFFHQx4 has no scan twin, so flops map to DFFHQN cells, whose
# scan versions the layout swaps in. SLVT comes only from the swap by slack after placement.
set_dont_use -quiet {
  *_ASAP7_75t_SL
  DFF*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*
  ICGx1_ASAP7_75t_R ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN
# A build for the size report keeps every module, with logic still optimised across their borders.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top -parameter H_LANES=$h_lanes {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register stays under its own name and stores its own value, never the complement. Registers
# that are constant or equal to another from reset on go or merge unless SYNTH_KEEP_ALL_REGISTERS is 1
# (release 1.0 kept them all); the rtl check pairs merged and renamed registers itself.
proc synth_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set register_policy   [synth_setting SYNTH_REGISTER_POLICY keep]
set keep_all          [synth_setting SYNTH_KEEP_ALL_REGISTERS 0]
set same_polarity     [synth_setting SYNTH_SAME_POLARITY 1]
set gate_min_bits     [synth_setting SYNTH_GATE_MIN_BITS 16]

# Registers that the rtl check could not pair once merged stay under their own names.
set keep_list [synth_setting SYNTH_KEEP_LIST ""]
if {$keep_list ne "" && $register_policy eq "keep"} {
  set_register_policy -also $keep_list keep
} else {
  set_register_policy $register_policy
}
if {$keep_all} {
  set_keep_registers
}
if {$same_polarity} {
  set_design_rules -same_polarity
}

# CLOCK GATES
# Enables shared by fewer than SYNTH_GATE_MIN_BITS bits keep their multiplexer.
if {$gate_min_bits > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $gate_min_bits
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_L
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The stall copies exist to split a heavy load, so they must not merge back into one register.
set stall_copies [get_cells -quiet *stall_copy*]
if {[llength $stall_copies]} {
  set_dont_touch $stall_copies
}

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist -flat $netlist
write_hints $out_dir/stages
write_register_record -flat $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

set cells [get_cells *]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set stall_count [llength [get_cells -quiet *stall_copy*]]

puts [format "synthesis: %d cells, %.1f um2, %.0f s, H_LANES=%s" [llength $cells] $area $seconds $h_lanes]

set stats [open $out_dir/$top.stats w]
puts $stats "cells [llength $cells]"
puts $stats [format "area_um2 %.1f" $area]
puts $stats [format "runtime_s %.0f" $seconds]
puts $stats "h_lanes $h_lanes"
puts $stats "threads $::env(SYNTH_THREADS)"
puts $stats "stall_copy_cells $stall_count"
puts $stats "settings policy=$register_policy keep_list=[file tail $keep_list] keep_all=$keep_all same_polarity=$same_polarity gate_min_bits=$gate_min_bits"
close $stats
