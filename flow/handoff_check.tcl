# The router's own delay terms that sign-off's timer lacks are left out, as the tool settings give.
source $::env(CHECK_TIMER_SETTINGS)

# DESIGN
# The released views alone, as a top reads them: netlist, parasitics and one mode's constraints.
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design gme
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# WORST SLACK
proc worst_path {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no constrained path for $delay delay"
  }
  return $worst
}

set out [open $::env(CHECK_REPORT) w]
puts $out "mode $::env(CHECK_MODE)"
puts $out "corner $::env(CHECK_CORNER)"
puts $out "sdc $::env(CHECK_SDC)"
puts $out "spef $::env(CHECK_SPEF)"
foreach {check delay} {setup max hold min} {
  set path [worst_path $delay]
  puts $out "$check [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
close $out

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
