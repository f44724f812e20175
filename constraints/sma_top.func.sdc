# Bobbin-SMA top, functional mode

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The metadata SRAM has a typical (TT) view only. Its delays and its setup
# time are scaled by the kit's own spread between corners, read off the
# mean clock arrival at the tile's registers on its final layout, as the
# hand-off views document gives it: SS 214.471 ps and FF 126.290 ps against
# TT 157.844 ps, 1.359 and 0.800 times. Late delays and the setup time take
# the SS ratio and early delays the FF ratio, at every corner. The hold time
# keeps the view's 50 ps, more than the FF ratio's 40 ps, because sign-off
# refuses a derate that eases a check.
set_timing_derate -late 1.36 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.80 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.36 -cell_check [get_lib_cells */fakeram7_256x32]

# Scan enable held low
# Functional mode never shifts, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Weight and configuration stream
set weight_inputs [get_ports {w_valid w_type[*] w_data[*]}]
set_input_delay {*}$outside -max 355 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 355 [get_ports w_ready]
set_output_delay {*}$outside -min 0 [get_ports w_ready]

# Activation stream
set activation_inputs [get_ports {a_valid a_data[*]}]
set_input_delay {*}$outside -max 445 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 445 [get_ports a_ready]
set_output_delay {*}$outside -min 0 [get_ports a_ready]

# Result stream
set result_outputs [get_ports {r_valid r_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports r_ready]
set_input_delay {*}$outside -min 0 [get_ports r_ready]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, held by the tester
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
