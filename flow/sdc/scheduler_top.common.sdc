# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cl_disp_valid* cl_disp_desc* cl_cmpl_ready*}]

# SLEW
# The partitions' timing views put no slew limit on their pins, so the completion wires from the port
# buffers to the retire unit, about 300 um each, reached its pins at 0.98 ns unrepaired. The kit's limit
# of 320 ps is set for every pin.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# RESET PINS
# Both reset pins are asynchronous and go only to their reset synchronizers. The wire to the first stage is
# bounded to one core_clk period and hold is dropped, since the pin may change at any time.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# CLOCK CROSSINGS
# mgmt_clk and core_clk are asynchronous. Every crossing enters a two-flop synchronizer or is data that the
# transfer handshake holds stable. Each is bounded to one core_clk period, so held data settles before its
# synchronized request is seen, and hold is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
