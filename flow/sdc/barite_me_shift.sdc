# Barite-ME scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test pins
# Hold scan_en at 1 so every scan flop takes its scan input. test_mode stays free: an ICG whose test enable
# is held at 1 passes no clock edge in OpenSTA, which would leave the registers behind every gate untimed.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pix_valid pix_data[*] pix_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports res_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_load 4 [get_ports pix_ready]
set_load 15 [get_ports {res_valid res_data[*] res_last}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 10 [get_ports scan_out[*]]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46 */fakeregfile_64x64}]

# Scan ports
# The tester reaches scan_in and scan_out through the chip's test network, which is given 4 ns of the 10 ns
# shift period in each direction. That leaves 6 ns for the first and last stage of a chain and the wire to the
# south edge, and keeps hold against a 0 ns external minimum. Chain 0 holds the ring_clk flops and the other
# chains the clk flops.
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_main_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_main_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 4000 [concat $scan_main_in [get_ports test_mode]]
set_input_delay {*}$outside -min 0 [concat $scan_main_in [get_ports test_mode]]
set_output_delay {*}$outside -max 4000 $scan_main_out
set_output_delay {*}$outside -min 0 $scan_main_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]

# Functional ports
set_input_delay {*}$outside -max 4000 [get_ports {pix_valid pix_data[*] pix_last res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {pix_valid pix_data[*] pix_last res_ready}]
set_output_delay {*}$outside -max 4000 [get_ports {pix_ready res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0 [get_ports {pix_ready res_valid res_data[*] res_last}]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously into its reset synchronizer. Bound it to 5 ns and drop hold, as in the
# functional mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk (see above).
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is bounded alike.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk (see above).
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Scan chains never mix the two domains, and the register crossing is bounded as in the functional mode,
# here to half the shift period. The clocks come from the tester without a fixed phase, so hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Paths into clk from ring_clk have no hold relation (see above).
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Paths into ring_clk are bounded alike.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths into ring_clk from clk have no hold relation (see above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
