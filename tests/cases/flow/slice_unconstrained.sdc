# Deliberate failing input for check_flow: the clock alone, with no port budget, so every
# port path of the slice is unconstrained.
create_clock -name clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
