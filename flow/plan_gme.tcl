# Floorplan plan of release 1.2's outline (222.75 um square, notch 0.40 W x 0.35 H), read by floorplan.tcl.
# A macro in MY has its M4 pin edge on the east side. u_src and u_ref stand 15 um above the core edge,
# clear of the 14 um that a tapped row beside a macro needs, whatever the outline.
set macro_plan {
  u_feat0 MY {$core_left}                       {$core_top - $height}
  u_feat1 R0 {$notch_left - $width}            {$core_top - $height}
  u_lb    MY {0.11 * $die_width}                {$core_bottom}
  u_corr  MY {0.30 * $die_width}                {$core_bottom}
  u_src   MY {0.475 * $die_width}               {$core_bottom + 15.0}
  u_ref   R0 {$core_right - $width}             {$core_bottom + 15.0}
}
set south_pin_span {0.625 0.85}
