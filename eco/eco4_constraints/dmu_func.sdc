set clk_period 714
set pclk_period 5000
source [file join [file dirname [info script]] dmu_clocks.sdc]

# SCAN ENABLE
# Functional mode holds the scan enable low, so every scan flop captures from D.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dmu_ports.sdc]
