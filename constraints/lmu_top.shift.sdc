# LMU top level, scan shift mode (ps, fF)

# Clocks, both ports carry the shift clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan enable is held high, so every chain shifts
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, half the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_inputs [get_ports {act_valid act_data[*] wgt_valid wgt_addr[*] wgt_data[*] res_ready scan_en scan_in[*]}]
set clk_outputs [get_ports {act_ready wgt_ready res_valid res_data[*] scan_out[*]}]
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_in_ready ring_out[*] ring_out_valid}]

set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets

# rst_n is synchronised by two flip-flops in each level and carries no clock.
# Its wire is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning on an asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bounded the same way
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning on an asynchronous pin
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk

# Both ports carry the one shift clock, so the chains' passages between the
# domains are timed for setup and hold like any other path. Each passes
# through a lockup latch. Only the functional crossings keep exceptions, by
# name: their endpoints take D, which scan_en leaves unused in shift, and
# each is bounded by one shift period as an asynchronous path.
set ring_side_crossings [get_pins {u_config_node.u_core_sync.first_stage*_reg/D}]
set clk_side_crossings [get_pins {
  u_config_core.u_request_sync.first_stage_reg/D
  u_config_core.u_busy_sync.first_stage_reg/D
  cfg_length*_reg/D
  cfg_scale*_reg/D
}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $ring_side_crossings
set_false_path -hold -from [get_clocks clk] -to $ring_side_crossings
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $clk_side_crossings
set_false_path -hold -from [get_clocks ring_clk] -to $clk_side_crossings
