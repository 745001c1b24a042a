set_units -time ps -capacitance fF

# clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingress and egress
set_input_delay {*}$outside -max 470 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]
set_output_delay {*}$outside -max 590 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# test pins
# scan_en and test_mode are tied low by the chip in functional operation; the
# scan paths and the synchronizer bypass are timed in the shift mode instead
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay {*}$outside -max 470 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 590 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous at the pin. It reaches the synchronizer's first stage
# and, with test_mode high, the reset register behind the synchronizer. Its
# paths get a bound free of clock latency in place of the setup check.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to core_clk
set_false_path -hold -from [get_ports rst_n]
