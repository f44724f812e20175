# Tile constraints, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and samples every port at 100 MHz with 4 ns outside
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
