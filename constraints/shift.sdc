# Scan shift mode

set core_period 10000
set core_setup_uncertainty 300
set core_scan_budget 4000
set ring_period 10000
set ring_scan_budget 4000
source constraints/clocks.sdc

# Hold scan_en high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
