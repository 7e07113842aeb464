# Chains are cut from one walk over the scan flops. After the first global placement the walk is a
# serpentine over bands of rows. Once the clock tree stands (scan_order leaf) the chains are stitched
# again, leaf by leaf of the tree, so that neighbours in a chain share their clock buffer and the shift
# path between them sees no skew. SDFH has only QN, so the data inverts at every stage of a chain.
set chain_count $::env(SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {![info exists scan_order]} {
  set scan_order location
}

# Payloads of {x y payload} items, walked east along even bands and west along odd ones
proc serpentine {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $payload]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Repair may put buffers and inverter pairs on the scan paths.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The net that reaches the first scan input of a chain, past the port buffers
proc chain_head_net {chain} {
  set net [port_net "scan_in\[$chain\]"]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan stitch: scan_in\[$chain\] reaches no scan input"
}

# The repeaters that repair put between a chain's last scan flop and its scan_out port, nearest the
# port first. The walk stops at a net with other loads: repair may take the flop's data from an
# inverter that functional logic reads too (QN, a functional inverter, then an inverter of its own),
# and that inverter must stay where it is.
proc chain_tail_repeaters {chain} {
  global block
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set repeaters {}
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$driver eq "" || ![is_repeater $driver] || $sinks != 1} {
      return $repeaters
    }
    lappend repeaters $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan stitch: scan_out\[$chain\] reaches no driver"
}

# The pin that takes a chain's last scan flop to its scan_out port: the input of the buffer at the
# port, or the port itself. Repeaters behind that buffer go with the old link, so that the port keeps
# the last flop's QN whatever inverters repair had put on the way.
proc chain_tail_pin {chain} {
  global block
  set repeaters [chain_tail_repeaters $chain]
  set pin [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $repeaters] > 0 && [regexp {^(BUF|HB)} [[[lindex $repeaters 0] getMaster] getName]]} {
    set pin [[lindex $repeaters 0] findITerm A]
    set repeaters [lrange $repeaters 1 end]
  }
  foreach inst $repeaters {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  return $pin
}

# FLOPS IN CHAIN ORDER
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

if {$scan_order eq "location"} {
  set items [lmap inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    list {*}[$inst getLocation] $inst
  }]
  set flops [serpentine $items [expr {10 * $row_height}]]
} else {
  # Leaves in a serpentine over their centres, and the flops of a leaf by nearest neighbour from
  # wherever the walk stands.
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set items {}
  dict for {name members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend items [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $name]
  }
  set walk_x 0
  set walk_y 0
  set flops {}
  foreach name [serpentine $items [expr {$::env(SCAN_LEAF_BAND) * [$block getDbUnitsPerMicron]}]] {
    set left [lmap inst [dict get $leaves $name] {list {*}[$inst getLocation] $inst}]
    while {[llength $left]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 0] - $walk_x) + abs([lindex $item 1] - $walk_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] walk_x walk_y inst
      lappend flops $inst
      set left [lreplace $left $best $best]
    }
  }
  puts "scan stitch: [dict size $leaves] clock leaves"
}

# UNSTITCH
# A second stitch keeps each chain's head net and scan_out buffer, and drops every old link together
# with the buffers that repair put on it.
if {$scan_order ne "location"} {
  set head_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend head_nets [chain_head_net $chain]
  }
  set kept [lmap net $head_nets {$net getName}]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set tail_pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [chain_tail_pin $chain]
    $pin disconnect
    lappend tail_pins $pin
  }
  set removed 0
  set pass 1
  while {$pass} {
    set pass 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst]} {
        continue
      }
      set loads 0
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net eq "" || $output_net eq "NULL" || [$output_net getName] in $kept} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        set pass 1
      }
    }
  }
  puts "scan stitch: old links undone, $removed buffers on them removed"
}

# CHAINS
set scan_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set first 0
set link_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  # CHAIN BODY
  if {$scan_order eq "location"} {
    set net [port_net "scan_in\[$chain\]"]
  } else {
    set net [lindex $head_nets $chain]
  }
  set previous ""
  foreach inst [lrange $flops $first $last] {
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      lassign [$previous getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set link_length [expr {$link_length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set previous $inst
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low: that driver goes, and a buffer from the last flop takes its place.
  if {$scan_order eq "location"} {
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
          error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie"
        }
        set inputs {}
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
              odb::dbNet_destroy $input
            }
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_${chain}_buffer"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[lindex $flops $last] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    [lindex $tail_pins $chain] connect $net
  }

  puts "scan stitch: chain $chain, [expr {$last - $first + 1}] flops"
  set first [expr {$last + 1}]
}
puts [format "scan stitch: %d flops by %s, links %.0f um in all" $flop_count $scan_order \
  [expr {$link_length / [$block getDbUnitsPerMicron]}]]
