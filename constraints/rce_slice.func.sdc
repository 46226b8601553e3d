# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture only: scan enable is low through the functional mode
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views come in one typical flavour, so they get twice the standard-cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]

# Every port is registered at the slice edge. The top keeps 650 ps of the cycle for outputs and
# 600 ps for inputs, because an input valid enables its register's clock gate, whose check
# falls at the gate's clock, about 170 ps ahead of the flops.
set_input_delay {*}$outside -max 600 $inputs

# Each input comes from a top register across at least a channel of spine, so its earliest
# change is that register's clock-to-output at FF (about 30 ps). With 0 here the slice packed
# 700 hold buffers into its pin edge, which overflowed global routing there.
set_input_delay {*}$outside -min 25 $inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
