# Reads the derivative's renamed hand-off views back as an integrator would, in a session of their own.
# READBACK_STEP=macro: the technology LEF, the abstract and each timing model; the macro and the Liberty
# cell must both carry READBACK_CELL. READBACK_STEP=netlist: the cells' views, the netlist linked under
# READBACK_CELL, and both modes' constraints on it. Each finding is a PASS or FAIL line of the report.
set cell $::env(READBACK_CELL)
set report [open $::env(READBACK_REPORT) w]
proc finding {ok text} {
  global report
  puts $report "[expr {$ok ? {PASS} : {FAIL}}]  $text"
}

if {$::env(READBACK_STEP) eq "macro"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(READBACK_LEF)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    finding 0 "abstract: no macro $cell in $::env(READBACK_LEF)"
  } else {
    finding [expr {[$master getType] eq "BLOCK"}] [format "abstract: macro %s, class %s, %.3f x %.3f um, %d pins" $cell \
      [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
      [llength [$master getMTerms]]]
  }
  # Each model is read alone after the ones before, so each must add one library that holds the cell.
  set before 0
  foreach file $::env(READBACK_LIBS) {
    read_liberty $file
    set holders {}
    foreach library [get_libs *] {
      if {[llength [get_lib_cells -quiet [get_name $library]/$cell]] == 1} {
        lappend holders [get_name $library]
      }
    }
    set pins [llength [get_lib_pins -quiet [lindex $holders end]/$cell/*]]
    finding [expr {[llength $holders] == $before + 1}] \
      "timing model: [file tail $file] adds a library that holds $cell ([lindex $holders end]), $pins pins"
    set before [llength $holders]
  }
} else {
  read_lef $::env(TECH_LEF)
  foreach file $::env(READBACK_CELL_LEFS) {
    read_lef $file
  }
  foreach file $::env(READBACK_CELL_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $cell
  set block [ord::get_db_block]
  finding [expr {[$block getName] eq $cell}] [format "netlist: top %s linked, %d instances, %d ports" [$block getName] \
    [llength [$block getInsts]] [llength [$block getBTerms]]]
  foreach file $::env(READBACK_SDCS) {
    read_sdc $file
    set clocks [llength [all_clocks]]
    finding [expr {$clocks == 1}] "constraints: [file tail $file] read on $cell, $clocks clock"
  }
}
close $report
