set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] dmu_clocks.sdc]

# SCAN ENABLE
# Shift mode holds the scan enable high, so every scan flop loads from SI and the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dmu_ports.sdc]
