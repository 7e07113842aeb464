# SETUP PATHS
# Times a routed layout with sign-off's parasitics at one corner, in functional mode, and writes one line
# for each endpoint whose setup slack is below PATHS_SLACK_MAX: its worst path's slack, start and end,
# the launch and capture clock arrivals (the capture one with the reconvergence credit), and the data
# path's delay split into cell and wire delay, with the cells that it passes.
# scripts/timing_classes.py sorts the lines into classes.
define_corners $::env(PATHS_CORNER)
foreach file $::env(PATHS_LIB_FILES) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(SRAM_LEF_FILES)] {
  read_lef $file
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set out [open $::env(PATHS_REPORT) w]
puts $out "# sdc $::env(PATHS_SDC), def $::env(PATHS_DEF), spef $::env(PATHS_SPEF), corner $::env(PATHS_CORNER)"
puts $out "# worst_setup_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out [join {slack_ps start end launch_ps capture_ps skew_ps data_ps cell_ps wire_ps cells path_cells} "\t"]
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX)]
# The path ends and their points are read first, all of them: a later query of a pin's arrival updates
# the timer, which frees them. Within a path end, its own methods come before its points, which crash
# the timer otherwise.
set records {}
foreach end $ends {
  # The capture clock as the check sees it: its arrival with the reconvergence credit, from the
  # required time, the library setup time (margin), the period and the setup uncertainty. A path under
  # set_max_delay has no capture clock.
  set slack [get_property $end slack]
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  set capture ""
  set target [$end target_clk]
  if {![$end is_path_delay] && $target ne "NULL"} {
    set period [get_property $target period]
    set capture [expr {[sta::time_sta_ui [$end data_required_time]] + [sta::time_sta_ui [$end margin]] - $period + \
      $::env(PATHS_SETUP_UNCERTAINTY)}]
  }
  set steps {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set port [$pin is_top_level_port]
    set kind [expr {$port ? "port" : [get_property $pin direction]}]
    set cell [expr {$port ? "" : [get_full_name [get_cells -of_objects $pin]]}]
    lappend steps [list $kind $cell [get_property $point arrival]]
  }
  lappend records [list $slack $start_name $end_name $capture $steps]
}

set count 0
foreach record $records {
  lassign $record slack start_name end_name capture steps
  lassign [lindex $steps 0] start_kind start_cell start_arrival
  set previous $start_arrival
  set cell 0.0
  set wire 0.0
  set cells {}
  # A register start counts from the clock at its clock pin, so its clock-to-output is cell delay; a port
  # start counts from its external delay and has no launch clock of its own.
  set launch ""
  if {$start_kind ne "port"} {
    set clock_pin [get_pins -quiet "$start_cell/CLK"]
    if {[llength $clock_pin] == 0} {
      set clock_pin [get_pins -quiet "$start_cell/clk"]
    }
    if {[llength $clock_pin] == 0} {
      error "timing paths: no clock pin on $start_cell"
    }
    set launch [get_property $clock_pin arrival_max_rise]
    set cell [expr {$start_arrival - $launch}]
    lappend cells $start_cell
  }
  foreach step [lrange $steps 1 end] {
    lassign $step kind name arrival
    set delta [expr {$arrival - $previous}]
    if {$kind eq "port" || $kind eq "input"} {
      set wire [expr {$wire + $delta}]
    } else {
      set cell [expr {$cell + $delta}]
      lappend cells $name
    }
    set previous $arrival
  }
  set skew [expr {$launch eq "" || $capture eq "" ? "-" : [format %.2f [expr {$capture - $launch}]]}]
  puts $out [join [list [format %.2f $slack] $start_name $end_name [expr {$launch eq "" ? "-" : [format %.2f $launch]}] \
    [expr {$capture eq "" ? "-" : [format %.2f $capture]}] $skew \
    [format %.2f [expr {$previous - ($launch eq "" ? $start_arrival : $launch)}]] \
    [format %.2f $cell] [format %.2f $wire] [llength $cells] [join $cells " "]] "\t"]
  incr count
}
puts $out "# endpoints $count"
close $out
puts "timing paths: $count endpoints below $::env(PATHS_SLACK_MAX) ps -> $::env(PATHS_REPORT)"
