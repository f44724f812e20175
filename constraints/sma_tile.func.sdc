# Tile constraints, functional mode (ps, fF)

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low: the tester keeps it at 0 in functional operation, so
# every scan flop captures D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top launches every tile input from a register in its band (column
# broadcast, drain request, staged beat, reset) and drives it down the
# column bus, about 600 ps at SS with its skew share. The tile registers
# each input at once, so 262 ps remain for the input buffer and setup.
set window_inputs [get_ports {win_valid win_weight* win_index* win_channel* win_clear win_bank win_last}]
set activation_inputs [get_ports {act_valid act_bank act_data*}]
set drain_inputs [get_ports {drn_valid drn_pixel drn_group*}]
set data_inputs [concat $window_inputs $activation_inputs $drain_inputs [get_ports rst_n]]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# res_data crosses the column OR and the top's column select into the
# drain register; win_credit feeds the issue decision, which also ANDs
# the credits of all sixteen tiles, so it gets 50 ps more outside
set_output_delay {*}$outside -max 600 [get_ports res_data*]
set_output_delay {*}$outside -min 0 [get_ports res_data*]
set_output_delay {*}$outside -max 650 [get_ports win_credit]
set_output_delay {*}$outside -min 0 [get_ports win_credit]

# Scan ports are held by the tester in functional operation
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
