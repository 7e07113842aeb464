set_units -time ps -capacitance fF
set gme_mode shift
source constraints/gme_grade.sdc
set gme_clock_period 4000

source constraints/gme_clock.sdc

# MODE
# The chains shift, and every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/gme_derate.sdc
source constraints/gme_ports.sdc
