# Functional mode at 889 ps (1.125 GHz), the period of release 1.1, for the power figure of this grade's
# layout at that period (make power-889). Sign-off and the layout read gme_func.sdc.
set gme_func_period 889
source constraints/gme_func.sdc
