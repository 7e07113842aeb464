set ::clock_tree_built 1
set input_stage eco_0_start
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set eco_dir $::env(ECO_DIR)
set touched {}

# Start cells and their places, to show afterwards that none moved
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# EDIT PROCEDURES
# The generated edits call these. Every net that gains or loses a pin is noted, so that its wires go
# before the incremental route.
proc eco_touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# A net of the start layout, by its name in the routed netlist, whose brackets odb may hold escaped
proc eco_old_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the start layout"
  }
  return $net
}

proc eco_new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A start layout net's copy behind a new buffer, made on first use, for several new loads
proc eco_buffered_net {name buffer_name master_name} {
  global block
  set net [$block findNet ${buffer_name}_net]
  if {$net eq "NULL"} {
    set buffer [eco_cell $buffer_name $master_name]
    set net [eco_new_net ${buffer_name}_net]
    eco_connect $buffer A [eco_old_net $name]
    eco_connect $buffer Y $net
  }
  return $net
}

proc eco_port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  return [$bterm getNet]
}

# The net on a cell's output, made under the given name where the pin has none
proc eco_output_net {inst_name pin name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net $name]
    $iterm connect $net
    eco_touch $net
  }
  return $net
}

proc eco_cell {name master_name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell type $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  eco_touch $net
}

# New registers are scan flops from the start, on the clock and scan enable of their nearest sibling
# once placed.
proc eco_register {name master_name siblings} {
  global db new_registers
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    error "eco: register $name of type $master_name has no scan twin"
  }
  set inst [eco_cell $name SDFH${drive}_ASAP7_75t_$vt]
  lappend new_registers [list $inst $siblings]
}

proc eco_data {inst_name net} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no register $inst_name"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
}

# Every load of a start layout net moves to a new net, which leaves the old driver without loads
proc eco_move_loads {name net} {
  set old [eco_old_net $name]
  if {[llength [$old getBTerms]]} {
    error "eco: $name reaches a port"
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  eco_touch $old
  eco_touch $net
}

proc eco_remove {inst_name} {
  global block removed_cells
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      eco_touch $net
    }
  }
  lappend removed_cells $inst_name
  odb::dbInst_destroy $inst
}

# EDITS
set new_cells {}
set new_registers {}
set removed_cells {}
source $::env(ECO_EDITS)

# Nets that the removed cells leave with no pins go too.
set dropped_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts [format "eco edits: %d cells added, %d removed, %d nets touched, %d nets left empty and removed" \
  [llength $new_cells] [llength $removed_cells] [dict size $touched] $dropped_nets]

# PLACEMENT TARGETS
# Each new cell aims at the mean place of the placed cells that share its signal nets, in rounds, so that
# cells deep in a new cone follow the ones at its edge.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

# A new register aims at the sibling nearest the driver of its data, so that it joins a clock leaf of
# its own gate close by.
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}

set targets {}
foreach entry $new_registers {
  lassign $entry flop siblings
  set points [placed_neighbours $flop]
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isPlaced]} {
      lappend points {*}[placed_neighbours [$iterm getInst]]
    }
  }
  if {[llength $points] == 0} {
    error "eco placement: [$flop getName] has no placed neighbour"
  }
  lassign [mean_point $points] px py
  set nearest ""
  foreach name $siblings {
    lassign [[$block findInst $name] getLocation] x y
    set step [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $step < $best} {
      set nearest $name
      set best $step
    }
  }
  $flop setLocation {*}[[$block findInst $nearest] getLocation]
  $flop setPlacementStatus PLACED
  dict set targets [$flop getName] [[$block findInst $nearest] getLocation]
}

for {set round 1} {$round <= 8} {incr round} {
  set placed_now {}
  foreach inst $new_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    dict set placed_now $inst [mean_point $points]
  }
  dict for {inst point} $placed_now {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] $point
  }
}
set unplaced {}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "eco placement: [llength $unplaced] new cells with no placed neighbour, such as [lindex $unplaced 0]"
}

# ROOM FOR THE NEW CELLS
# The fill goes, and the finish fills the rows again around the new cells.
remove_fillers

# Every start cell is locked while the new ones are legalized, and takes its own status back after.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco placement: [llength $moved] start cells moved, such as [lindex $moved 0]"
}

set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, (abs($x - $tx) + abs($y - $ty)) / double([$db getDbuPerMicron]))}]
}
puts [format "eco placement: %d new cells placed, none of the start cells moved, largest step from a target %.1f um" \
  [llength $new_cells] $displacement]

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register hangs on the clock leaf of its nearest sibling, takes that sibling's scan enable
# net, and joins the sibling's chain right after it (after any new register already there).
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan input that the chain reaches next from a flop's output, through repeaters only
proc next_scan_input {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_out_*_buffer [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco scan: [$flop getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set tails {}
set stitched {}
foreach entry $new_registers {
  lassign $entry flop siblings
  set nearest ""
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} {
      error "eco scan: no sibling $name"
    }
    if {$nearest eq "" || [distance $flop $sibling] < [distance $flop $nearest]} {
      set nearest $sibling
    }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    eco_touch $net
  }

  set after $nearest
  if {[dict exists $tails [$nearest getName]]} {
    set after [dict get $tails [$nearest getName]]
  }
  set next_input [next_scan_input $after]
  set link [$next_input getNet]
  $next_input disconnect
  [$flop findITerm SI] connect $link
  set output [eco_output_net [$flop getName] QN "[$flop getName]_scan"]
  $next_input connect $output
  eco_touch $link
  eco_touch $output
  dict set tails [$nearest getName] $flop
  lappend stitched [format "%s after %s, clock %s" [$flop getName] [$after getName] \
    [[[$flop findITerm CLK] getNet] getName]]
}
puts "eco scan: [llength $new_registers] new scan flops stitched"
foreach line $stitched {
  puts "  $line"
}

# WIRES OF THE TOUCHED NETS
# Their old wires go, so that the router takes them up anew; every other wire stays.
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental
global_connect

set fd [open $eco_dir/touched_nets.txt w]
puts $fd [join [lsort [dict keys $touched]] \n]
close $fd
puts "eco route: [dict size $touched] nets touched, $rewired of them had wires, global routes updated"

set fd [open $eco_dir/new_cells.txt w]
foreach inst $new_cells {
  puts $fd [$inst getName]
}
close $fd

write_db $layout_dir/eco_1_patch.odb
write_def $layout_dir/eco_1_patch.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout_dir/eco_1_patch.v
