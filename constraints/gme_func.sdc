set_units -time ps -capacitance fF
set gme_mode func
source constraints/gme_grade.sdc
set gme_clock_period $gme_func_period

source constraints/gme_clock.sdc

# MODE
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/gme_derate.sdc
source constraints/gme_ports.sdc
