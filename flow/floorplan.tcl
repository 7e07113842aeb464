source [file dirname [info script]]/setup.tcl

# DIE AND ROWS
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set notch_left [expr {$notch_x - $core_margin}]
set notch_bottom [expr {$notch_y - $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $notch_bottom \
                $notch_left $notch_bottom $notch_left $core_top $core_margin $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# NOTCH KEEP-OUT
# The notch lies outside the die, but the routers work on the die's bounding box, so every layer
# is blocked there.
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACROS
# Positions are lower-left corners after orientation, snapped to the sites and rows, and the core
# edges are read back because the rows end on whole sites.
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The plan of each design (FLOORPLAN_PLAN) sets macro_plan: wrapper, orientation and the rules for the
# lower-left corner, evaluated here with width and height of the macro; and south_pin_span, the south
# pins' stretch as shares of the die's width.
source $::env(FLOORPLAN_PLAN)
foreach {wrapper orientation x_rule y_rule} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAM macros found under $wrapper, expected one"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap_down [expr $x_rule] $core_left $site_width]
  set y [snap_down [expr $y_rule] $core_bottom $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  dict set macro_box $wrapper [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$corner / double($dbu)}
  }]
  puts [format "floorplan: %-7s %-16s %s at (%.3f %.3f) to (%.3f %.3f)" $wrapper [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS
set halo 2.0
set wrappers [dict keys $macro_box]
foreach first $wrappers {
  foreach second [lrange $wrappers [expr {[lsearch $wrappers $first] + 1}] end] {
    lassign [dict get $macro_box $first] x1 y1 x2 y2
    lassign [dict get $macro_box $second] u1 v1 u2 v2
    if {$x2 + 2 * $halo > $u1 && $u2 + 2 * $halo > $x1 && $y2 + 2 * $halo > $v1 && $v2 + 2 * $halo > $y1} {
      error "floorplan: the halos of $first and $second overlap, so the outline is too small for the plan"
    }
  }
}

# PINS
# Inputs and s_axis_tready on the west edge below u_feat0, clk at its middle. Outputs, scan_out and
# m_axis_tready on the south edge under the output skid buffer.
proc port_bits {args} {
  global block
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pin centres go on the tracks of their layer, which run across the edge.
proc on_track {layer_name position} {
  global block db dbu
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
  if {[[[$db getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($position * $dbu - $origin) / double($step))}]
  expr {($origin + $track * $step) / double($dbu)}
}

# Pins are the layer's least area (0.024 x 0.084 um), centred half their length inside the edge.
proc place_edge_pin {name layer edge position} {
  if {$edge eq "west"} {
    place_pin -pin_name $name -layer $layer -location [list 0.042 $position] -pin_size {0.084 0.024}
  } else {
    place_pin -pin_name $name -layer $layer -location [list $position 0.042] -pin_size {0.024 0.084}
  }
}

proc spread_pins {names layer edge low high {keep_out {}}} {
  set gaps [expr {[llength $names] - 1}]
  set length [expr {$high - $low}]
  if {$keep_out ne ""} {
    lassign $keep_out keep_low keep_high
    set length [expr {$length - ($keep_high - $keep_low)}]
  }
  set step [expr {$length / max(1, $gaps)}]
  set position $low
  foreach name $names {
    if {$keep_out ne "" && $position > $keep_low && $position < $keep_high} {
      set position [expr {$position + $keep_high - $keep_low}]
    }
    place_edge_pin $name $layer $edge [on_track $layer $position]
    set position [expr {$position + $step}]
  }
}

set clock_y [expr {$die_height / 2.0}]
place_edge_pin clk M4 west [on_track M4 $clock_y]
set west_top [expr {[lindex [dict get $macro_box u_feat0] 1] - 6.0}]
set west_pins [port_bits s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready rst_n scan_en scan_in*]
spread_pins $west_pins M4 west 5.0 $west_top [list [expr {$clock_y - 2.0}] [expr {$clock_y + 2.0}]]

set output_data [port_bits m_axis_tdata*]
set scan_outputs [port_bits scan_out*]
set half [expr {[llength $output_data] / 2}]
set south_pins [concat [lrange $scan_outputs 0 7] [lrange $output_data 0 $half-1] \
  {m_axis_tvalid m_axis_tready m_axis_tlast} [lrange $output_data $half end] [lrange $scan_outputs 8 end]]
spread_pins $south_pins M5 south [expr {[lindex $south_pin_span 0] * $die_width}] \
  [expr {[lindex $south_pin_span 1] * $die_width}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# TAPS
# Each row piece gets a tap at both ends, so the short rows beside macros are tapped too.
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
