set ::clock_tree_built 1
set input_stage eco_2_route
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set eco_dir $::env(ECO_DIR)

proc report_modes {label} {
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    puts "eco timing $label, $mode mode"
    if {$mode eq "func"} {
      report_worst_slack -max -digits 1
      report_tns -max -digits 1
    }
    report_worst_slack -min -digits 1
    unset_case_analysis [get_ports scan_en]
  }
}

# Each net by the pins on it and the cells that own them, to find the nets that a repair changes
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Cells on paths under the margin take their LVT twin, which has the same footprint, worst paths first
proc swap_to_lvt_on_failing_paths {margin} {
  global block db
  set swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    set before $swapped
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|TIE)} $name] || ![regexp {^(.*_ASAP7_75t_)R$} $name -> base]} {
          continue
        }
        set twin [$db findMaster ${base}L]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    if {$swapped == $before} {
      break
    }
  }
  puts "eco repair: $swapped cells from RVT to LVT on paths under $margin ps"
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/eco_2_route.spef
read_spef $layout_dir/eco_2_route.spef
report_modes routed

# REPAIR
# Every endpoint that fails after the incremental route is mended, wherever it is. Repair moves no start
# cell and takes out no buffer, and the start cells stay locked while the new cells are legalized.
set before [net_pins]
set start_cells {}
set new_names [lsort [split [string trim [read [set fd [open $eco_dir/new_cells.txt]]]] \n]]
close $fd
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $new_names [$inst getName]] < 0} {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 5

# A start cell that took a wider size would push its neighbours aside, so the start cells are held while
# the new cells are sized and nets buffered. Setup misses left after that are mended by taking the LVT
# twin, of the same footprint, of RVT cells on the failing paths.
set held [get_cells [dict keys $start_cells]]
set_dont_touch $held
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_buffer_removal
unset_dont_touch $held
swap_to_lvt_on_failing_paths $::env(ECO_SETUP_MARGIN)
set_dont_touch $held
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
  unset_case_analysis [get_ports scan_en]
}
unset_dont_touch $held
keep_clock_cells_lvt

dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco repair: start cell $name was removed"
  }
  $inst setPlacementStatus [lindex $entry 2]
  if {[lrange $entry 0 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco repair: [llength $moved] cells moved, such as [lindex $moved 0]"
}

# The wires of every net whose pins changed, or whose cells took another size, go before the route.
set after [net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco repair: $added cells added, [llength $changed] nets changed"
set fd [open $eco_dir/repaired_nets.txt w]
puts $fd [join [lsort $changed] \n]
close $fd

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/eco_3_repair_drc.rpt
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/eco_3_repair.spef
read_spef $layout_dir/eco_3_repair.spef
report_modes repaired

write_db $layout_dir/eco_3_repair.odb
write_def $layout_dir/eco_3_repair.def
