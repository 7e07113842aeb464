# Floorplan plan of the large-cache derivative (release 2.0), read by floorplan.tcl: a square of side S
# with the notch at x 0.50 S to S and y 0.55 S to S. Every rule is a share of S or an edge of the core
# found from the rows, never a coordinate.
#
# The notch's edges on the core are read from the rows: the top row ends at the notch's west edge, and
# the lowest row that stops short of the core's east edge starts the north band, so its bottom is the
# notch's south edge.
set band_right $core_right
set band_bottom $core_top
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_right [expr {[$box xMax] / double($dbu)}]
  set row_bottom [expr {[$box yMin] / double($dbu)}]
  if {$row_right < $core_right - 1.0} {
    set band_right [expr {min($band_right, $row_right)}]
    set band_bottom [expr {min($band_bottom, $row_bottom)}]
  }
}
if {$band_right >= $core_right - 1.0} {
  error "plan: no row stops at the notch"
}
puts [format "plan: notch's core edges from the rows: west x %.3f, south y %.3f" $band_right $band_bottom]

# North band: the feature SRAMs at both ends, u_feat0 flush with the west and north core edges and u_feat1
# flush with the notch's west edge and the north edge, so the matcher and the detector lie between them.
# South arm: u_lb and u_corr on the south edge in its west 40%, u_src and u_ref in its east 60% with the
# filter lanes between them, both 15 um above the core edge, clear of the 14 um that a tapped row beside a
# macro needs. A macro in MY has its M4 pin edge on the east side.
set macro_plan {
  u_feat0 MY {$core_left}                       {$core_top - $height}
  u_feat1 R0 {$band_right - $width}             {$core_top - $height}
  u_lb    MY {0.11 * $die_width}                {$core_bottom}
  u_corr  MY {0.30 * $die_width}                {$core_bottom}
  u_src   MY {0.475 * $die_width}               {$core_bottom + 15.0}
  u_ref   R0 {$core_right - $width}             {$core_bottom + 15.0}
}
set south_pin_span {0.625 0.85}
