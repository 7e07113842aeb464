# SPEED GRADE
# The functional clock period of this grade, in ps: 833 (1.2 GHz). The specification allows at most
# 889 ps (1.125 GHz), the period of release 1.1, which stays that grade. The port budgets in
# gme_ports.sdc stay the specification's picoseconds and are not scaled with the period.
# gme_func_889.sdc sets the period beforehand, for a power figure at 889 ps alone.
if {![info exists gme_func_period]} {
  set gme_func_period 833
}
