set_units -time ps -capacitance fF
set gme_mode flow
source constraints/gme_grade.sdc
set gme_clock_period $gme_func_period

source constraints/gme_clock.sdc

# scan_en has no case analysis here, so that the layout times shift paths and repairs their hold.
source constraints/gme_derate.sdc
source constraints/gme_ports.sdc
