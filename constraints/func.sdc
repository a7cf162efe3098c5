# Functional mode

set core_period 1111
set core_setup_uncertainty 33.3
set core_scan_budget [expr {0.4 * $core_period}]
set ring_period 10000
set ring_scan_budget [expr {0.4 * $ring_period}]
source constraints/clocks.sdc

# Hold scan_en low, because functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
