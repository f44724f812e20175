# Bobbin-SMA top, scan shift mode

# Shift clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold the scan enable high at the scan flops: during shift every scan
# flop takes SI, so the chains form whole shift registers. The clock
# gates' scan enable is left free, because the timer passes no clock edge
# through a gate whose scan enable is held at 1 and would leave every
# register behind a gate untimed; free, it lets the clock through, as the
# gates do in shift. The layout flow swaps the scan flops in, so a netlist
# from synthesis has none, and nothing to hold.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, from and to the tester
set data_inputs [get_ports {rst_n w_valid w_type[*] w_data[*] a_valid a_data[*] r_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
