set_units -time ps -capacitance fF
set gme_mode func
source constraints/gme_grade.sdc
set gme_clock_period $gme_func_period
set gme_port_drivers 0

source constraints/gme_clock.sdc

# MODE
# The timing models of release 1.5 are written with scan_en free, so that they carry its setup and hold
# arcs to the clock beside every functional arc; a top that holds scan_en by case analysis in its
# functional mode disables them there. The earlier releases' models come from gme_views.sdc.
source constraints/gme_derate.sdc
source constraints/gme_ports.sdc
