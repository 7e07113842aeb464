set input_stage 3_place
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CLOCK WIRES
# The tree is routed on M5, whose resistance is well under the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their pins leave the clock until the register tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# TREE
# The tree builder puts its root buffer at the clk pin. The trunk, the nets of the ungated tree that
# span CLOCK_TRUNK_SPAN or more along the south arm and up into the west arm, gets double width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels -apply_ndr root_only {*}$::env(CTS_ARGS)

set root_buffer ""
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq "" || [llength [[$block findNet clk] getITerms]] != 1} {
  error "cts: the clk pin does not drive one root buffer"
}

set dbu [$block getDbUnitsPerMicron]
set trunk {}
foreach net [lrange [ungated_tree_nets] 1 end] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span >= $::env(CLOCK_TRUNK_SPAN)} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk [format "%s (%.0f um)" [$net getName] $span]
  }
}
puts "cts: trunk rule on [llength $trunk] nets: [join $trunk {, }]"
lassign [$root_buffer getLocation] root_x root_y
puts [format "cts: root buffer %s at (%.2f %.2f)" [$root_buffer getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# SRAMS ON THE REGISTER TREE
# An SRAM wants 50 ps of hold on its inputs, which come straight from its wrapper's registers. Each SRAM
# therefore takes a buffer of its own at its pin, fed from the ungated register tree at a buffer input
# that arrives at least SRAM_CLOCK_LEAD ahead of the earliest of those registers at the fast corner. The
# pin's 25 fF would slow any tree net that it hung on directly. The read data, at 218 ps of access, and
# the inputs, a register and an inverter away, have room for the lead.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Input pins of the ungated tree's buffers, with their nets, arrivals at the fast corner and places
set tree_pins {}
foreach net [ungated_tree_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
      lappend tree_pins [list $net $arrival {*}[$inst getLocation]]
    }
  }
}

# The tree pin nearest a point among those that arrive by a time
proc nearest_tree_pin {tree_pins by x y} {
  set best {}
  set best_distance 1e30
  foreach entry $tree_pins {
    lassign $entry net arrival cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$arrival <= $by && $distance < $best_distance} {
      set best [list $net $arrival $distance $cell_x $cell_y]
      set best_distance $distance
    }
  }
  return $best
}

# The buffer's own delay and the feed's wire are learnt on the way: where the pin still arrives late,
# the SRAM moves to an earlier feed by the shortfall, at most three times, and keeps its best feed.
set sram_buffer [$db findMaster [lindex $::env(CLOCK_BUFFERS) end]]
foreach inst $srams {
  set wrapper [lindex [split [$inst getName] .] 0]
  set earliest 1e30
  foreach pin [get_pins -quiet "${wrapper}.*/CLK"] {
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  if {$earliest > 1e29} {
    error "cts: no registers found in $wrapper"
  }
  set target [expr {$earliest - $::env(SRAM_CLOCK_LEAD)}]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_${wrapper}"]
  set sram_net [odb::dbNet_create $block "clknet_sram_${wrapper}"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set allowance 0.0
  set kept {}
  for {set try 1} {$try <= 3} {incr try} {
    set choice [nearest_tree_pin $tree_pins [expr {$target - $allowance}] $pin_x $pin_y]
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set pin_arrival [get_property [get_pins "[$inst getName]/clk"] arrival_min_rise]
    puts [format "cts: %s clock from %s at %.1f ps, %.1f um away: %.1f ps at the pin at the fast corner, registers from %.1f" \
      [$inst getName] [$net getName] $arrival [expr {$distance / double($dbu)}] $pin_arrival $earliest]
    if {$kept eq "" || $pin_arrival < [lindex $kept 1]} {
      set kept [list $net $pin_arrival]
    }
    if {$pin_arrival <= $target} {
      break
    }
    set allowance [expr {$allowance + $pin_arrival - $target}]
  }
  if {$kept eq ""} {
    error "cts: no tree net feeds [$inst getName] ahead of its registers"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $kept 0]
}
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
set scan_order leaf
source [file dirname [info script]]/scan_stitch.tcl

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again over it.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
# Setup is repaired in functional mode, as place does. Sign-off times no path through a change of
# scan_en (it is held at 0 in func and at 1 in shift), and shift runs at 4 ns, so repairing SE pins
# and shift links at the functional period only added buffers and upsized cells.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
swap_vt_by_slack $::env(SLVT_SWAP_SHARE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The scan flops' hold checks on D and SI depend on SE, and with scan_en free the timer reads the
# weaker of them, so hold is repaired again with scan_en held at each of its values.
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_case_analysis [get_ports scan_en]
}
keep_clock_cells_lvt
detailed_placement
check_placement -verbose

# New buffers take their supply pins from the global connections.
global_connect
write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def

# REPORTS
estimate_parasitics -placement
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
