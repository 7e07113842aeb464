source $::env(REFERENCE_TIMER_SETTINGS)

# DESIGN
# One corner's Liberty alone, as sign-off reads the constraints, so that each latency is that corner's.
foreach file $::env(REFERENCE_LIB_FILES) {
  read_liberty $file
}
read_db $::env(REFERENCE_DB)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

# CLOCK LATENCY
# Early and late arrival of the rising edge at each register's clock pin. The SRAMs are no sinks of the
# tree and stay out, as they stay out of the constraints' mean.
set clock [lindex [get_clocks clk] 0]
set head "(clk ^) r "
set out [open $::env(REFERENCE_REPORT) w]
puts $out "corner $::env(REFERENCE_CORNER)"
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
  if {[$master isBlock]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising-edge arrival of clk at [get_full_name $pin]"
  }
  puts $out "[get_full_name $pin] $early $late"
  incr count
}
close $out
if {$count == 0} {
  error "no register clock pin of clk"
}
