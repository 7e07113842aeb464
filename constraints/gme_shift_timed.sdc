set_units -time ps -capacitance fF
set gme_mode shift
source constraints/gme_grade.sdc
set gme_clock_period 4000

source constraints/gme_clock.sdc

# MODE
# The shift clock, with scan_en a timed input rather than a constant: its paths from the port to every
# scan flop's scan enable and every clock gate's test enable are checked for setup and hold, within its
# 40% input budget, together with the scan and the functional paths that it selects. Release 1.5's
# shift mode; the earlier releases' is gme_shift.sdc.
source constraints/gme_derate.sdc
source constraints/gme_ports.sdc
